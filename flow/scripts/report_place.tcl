# Timing, area and congestion of the placed design, for the run records

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing: setup at the slow corner, hold at both
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# area: cells, taps and macros over the L-shaped core, and the SLVT share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set notch [expr {([$core xMax] - [$die xMax] / 2 + $margin) * ([$core yMax] - [$die yMax] / 2 + $margin)}]
set core_area [expr {([$core dx] * [$core dy] - $notch) / double($dbu) / $dbu}]
puts [format "area: cells and taps %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# congestion: a trial global route, not saved
global_route -allow_congestion -verbose
