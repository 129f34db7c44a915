# rst_n clears the AXI and pixel link valids at the ports: a spare AO21 with
# its B input left on its tie-low net is an AND of the register side and the
# buffered rst_n, in front of each port buffer

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 6_0_start.sdc
set_cmd_units -time ps -distance um -capacitance fF

set free_layers $::env(ECO_FREE_LAYERS)
set net_prefix eco_link_
source [file join [file dirname [info script]] eco_wiring.tcl]

set block [ord::get_db_block]
set link_ports {axi_arvalid pix_valid pix_sof pix_eol}

# rst_n after its input buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 744 "ECO: port $name is missing or unconnected."
  }
  return [$bterm getNet]
}

set reset_inputs {}
foreach iterm [[port_net rst_n] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend reset_inputs $iterm
  }
}
if {[llength $reset_inputs] != 1 || ![string match BUF* [master_of [lindex $reset_inputs 0]]]} {
  utl::error FLW 745 "ECO: rst_n drives [llength $reset_inputs] pins, not one input buffer."
}
set input_buffer [[lindex $reset_inputs 0] getInst]
set reset_net [[pin $input_buffer Y] getNet]

# port buffers and the register side of each
set port_buffers [dict create]
foreach port $link_ports {
  set out [driver [port_net $port]]
  if {![string match BUF* [master_of $out]]} {
    utl::error FLW 746 "ECO: $port is driven by [[$out getInst] getName] ([master_of $out]), not a buffer."
  }
  dict set port_buffers $port [$out getInst]
}

# an AO21 nearest each port buffer
set port_gates [dict create]
foreach port $link_ports {
  set buffer [dict get $port_buffers $port]
  set gate [nearest [spares AO21x1*] $buffer]
  lappend used [$gate getName]
  dict set port_gates $port $gate
  utl::info FLW 747 [format "ECO: %s through %s at %.1f um from %s." $port [$gate getName] \
    [distance $gate $buffer] [$buffer getName]]
}

# rst_n reaches the gates in two branches, one to the AXI port and one to
# the pixel stream, each from its own spare buffer beside the input buffer.
# A branch longer than repeat_length um gets spare buffers spaced evenly on
# the way, so that the gates see a sharp edge.
set repeat_length 80
proc nearest_point {candidates x y} {
  set best ""
  foreach inst $candidates {
    lassign [centre $inst] inst_x inst_y
    set length [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 749 "ECO: no free spare buffer left."
  }
  return $best
}

set branches [dict create axi {axi_arvalid} pixel {pix_valid pix_sof pix_eol}]
set branch_buffers [dict create]
foreach {branch ports} $branches {
  set end_x 0.0
  set end_y 0.0
  foreach port $ports {
    lassign [centre [dict get $port_gates $port]] x y
    set end_x [expr {$end_x + $x / [llength $ports]}]
    set end_y [expr {$end_y + $y / [llength $ports]}]
  }
  lassign [centre $input_buffer] start_x start_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / [$block getDbUnitsPerMicron]}]
  set count [expr {int(ceil($length / $repeat_length))}]
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [nearest_point [spares BUFx2*] [expr {$start_x + ($end_x - $start_x) * $fraction}] \
      [expr {$start_y + ($end_y - $start_y) * $fraction}]]
    lappend used [$buffer getName]
    lappend chain $buffer
  }
  dict set branch_buffers $branch $chain
  utl::info FLW 748 [format "ECO: rst_n branch to %s, %.1f um, through %s." $branch $length \
    [join [lmap buffer $chain {$buffer getName}] {, }]]
}

set cut_nets {}
set joined_nets {}
set new_nets {}

# pins that leave their nets
set port_sources [dict create]
foreach port $link_ports {
  set buffer_in [pin [dict get $port_buffers $port] A]
  dict set port_sources $port [$buffer_in getNet]
  cut_pin $buffer_in
  lassign [spare_inputs [dict get $port_gates $port]] first second
  cut_pin $first
  cut_pin $second
}
dict for {branch chain} $branch_buffers {
  foreach buffer $chain {
    cut_pin [lindex [spare_inputs $buffer] 0]
  }
}

global_route -start_incremental

dict for {branch chain} $branch_buffers {
  set net $reset_net
  set index 0
  foreach buffer $chain {
    join_pin [lindex [spare_inputs $buffer] 0] $net
    set net [new_net reset_${branch}_$index [$buffer findITerm Y]]
    incr index
  }
  foreach port [dict get $branches $branch] {
    set gate [dict get $port_gates $port]
    lassign [spare_inputs $gate] first second
    join_pin $first [dict get $port_sources $port]
    join_pin $second $net
    join_pin [[dict get $port_buffers $port] findITerm A] [new_net $port [$gate findITerm Y]]
  }
}

foreach inst [concat {*}[dict values $branch_buffers] [dict values $port_gates]] {
  utl::info FLW 737 "ECO: spare [$inst getName] ([[$inst getMaster] getName]) used."
}
utl::info FLW 738 "ECO: cut [lsort -unique $cut_nets]; joined [lsort -unique $joined_nets]; new $new_nets."

set file [open $::env(RESULTS_DIR)/6_0_link_nets.txt w]
puts $file [join [lsort -unique [concat $new_nets $joined_nets]] \n]
close $file

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_link_drc.rpt -verbose 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# rst_n to the ports, on the global route's estimate
estimate_parasitics -global_routing
report_checks -from [get_ports rst_n] -to [get_ports $link_ports] -group_path_count 4 -corner slow \
  -fields {slew cap fanout} -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
