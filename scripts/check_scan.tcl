# Netlist of the placed design for the scan check, from its database or its DEF
if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_IN)
}
write_verilog $::env(NETLIST_OUT)
