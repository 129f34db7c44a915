# Synthesis of the warp compositor at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# Slow-corner cells of each threshold flavour come first, since the first
# library sets the units (ps and fF). The SRAM views, in ns and pF, come last.
set nldm $platform/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  read_liberty [list \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_liberty [list $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib]
read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]

# The layout flow bars the smallest cells. Scan flops come in after the
# floorplan, so synthesis takes none, and no flop or latch that lacks a scan
# twin with the same output.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*}

# sources
read_rtl -top $top $::env(SYNTH_RTL)
if {$top eq "wrp"} {
  set_reset_inputs {rst_n presetn}
}

# every register stays, by name and with the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units keep their names for the count, logic is still optimised across them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The port budgets count from the mean clock arrival at the registers, not from
# the clock pin, so no clock tree is put in front of them here.
set_clock_latency 0 [all_clocks]

# every clock gate of the source stays, also one that is always open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# Paths are built 5% longer than the constraints say, as room for what
# placement and routing add.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$top.v

# Cells and area by unit, from the flat netlist, whose names begin with the
# instance path. Cells of the top itself count under its own name.
set units {}
set unit_area {}
set flavours {}
set area {}
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^  ([A-Za-z0-9_]+) +\\?([^ ]+) +\($} $line -> cell name]} continue
  set unit $top
  regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit
  if {![dict exists $area $cell]} {
    dict set area $cell [get_property [lindex [get_lib_cells */$cell] 0] area]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit 0
    dict set unit_area $unit 0.0
  }
  dict incr units $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $area $cell]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour]} {
    dict incr flavours $flavour
  }
}
close $netlist

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-20s %8s %10s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-20s %8d %10.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
  incr total [dict get $units $unit]
  set total_area [expr {$total_area + [dict get $unit_area $unit]}]
}
puts $report [format "%-20s %8d %10.1f" total $total $total_area]
close $report

# standard cells by threshold flavour (R, L, SL)
set cells 0
foreach count [dict values $flavours] {
  incr cells $count
}
set report [open $out/vt_share.txt w]
foreach flavour [lsort [dict keys $flavours]] {
  set count [dict get $flavours $flavour]
  puts $report [format "%-3s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
