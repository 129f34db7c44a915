# Netlist of the routed block with its supply connections
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)
write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $::env(NETLIST_OUT)
