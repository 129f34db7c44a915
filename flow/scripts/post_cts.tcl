# Constraints again behind the tree, then timing repair at both corners

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree is built and the flag is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

# scan_en tree
# These constraints leave scan_en untimed, so setup repair took the tree's
# buffers out as useless (1,045 in one run) and left leaf nets of 46 loads.
# The tree stays as it was built after placement.
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend nets [[$inst findITerm Y] getNet]
      incr kept
    }
  }
}
utl::info FLW 711 "scan_en tree of $kept buffers kept out of repair."

source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
