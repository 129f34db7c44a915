# Release 1.2 on release 1.1's routed block: the request and rst_n
# synchronizers into clk get a third flop. Spare flops and gates are wired in,
# each third flop chosen by the resolution time that it gives at the slow
# corner, and the new wiring keeps to M2 to M5.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
read_spef $::env(RESULTS_DIR)/6_0_start.spef
set_cmd_units -time ps -distance um -capacitance fF

set free_layers {M1 M2 M3 M4 M5}
set net_prefix eco_sync_
source [file join [file dirname [info script]] eco_wiring.tcl]

# Walks from a net back through buffers and inverters to a flop output, and
# returns the flop and the number of inversions on the way.
proc trace_back {net} {
  set inversions 0
  while {1} {
    set out [driver $net]
    set master [master_of $out]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return [list [$out getInst] $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      utl::error FLW 724 "ECO: [[$out getInst] getName] ($master) on the way back from [$net getName] is no buffer."
    }
    set net [[pin [$out getInst] A] getNet]
  }
}

# synchronizers and the reset tree
set request_first [find_one {u_apb.u_request_sync.stage1$*}]
set request_second [find_one {u_apb.u_request_sync.stage2$*}]
set reset_second [find_one {u_core_reset.stage2$*}]
set state_first [find_one {u_apb.u_core_reset_sync.stage1$*}]
set request_out [[pin $request_second QN] getNet]
set reset_out [[pin $reset_second QN] getNet]

proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The reset tree's root is the one functional load of stage 2. It keeps its
# size, and takes the new reset in place of stage 2's output.
set roots [functional_loads $reset_out]
if {[llength $roots] != 1 || ![regexp {^(INV|BUF)} [master_of [lindex $roots 0]]]} {
  utl::error FLW 725 "ECO: stage 2 of u_core_reset drives [llength $roots] functional loads, not one buffer."
}
set root_in [lindex $roots 0]
set root [$root_in getInst]

# The request's stage 2 clears on the core reset through a NOR2 at its D,
# and so does the third flop.
set request_gate [[driver [[pin $request_second D] getNet]] getInst]
if {![string match NOR2* [[$request_gate getMaster] getName]]} {
  utl::error FLW 726 "ECO: stage 2 of the request synchronizer has no NOR2 of stage 1 and the reset at its D."
}
lassign [trace_back [[pin $state_first D] getNet]] source inversions
if {$source ne $reset_second || $inversions % 2} {
  utl::error FLW 727 "ECO: [[pin $state_first D] getNet] is not the core reset of u_core_reset's stage 2."
}
set request_loads [functional_loads $request_out]

# Stage 2 of the reset reaches the next flop of its scan chain through the
# reset tree. That scan input moves to stage 2's own output with the same
# polarity, so that the chains keep their order and length.
proc scan_taps {net inversions} {
  set taps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [master_of $iterm]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend taps [list $iterm $inversions]
    } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^(INV|BUF)} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend taps {*}[scan_taps $next [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return $taps
}
set reset_taps [scan_taps [[$root findITerm Y] getNet] [string match INV* [[$root getMaster] getName]]]
foreach tap $reset_taps {
  lassign $tap iterm inversions
  utl::info FLW 743 "ECO: scan input [[$iterm getInst] getName]/SI follows stage 2 of u_core_reset through the reset tree\
    ([[$iterm getNet] getName], $inversions inversions)."
}
utl::info FLW 728 "ECO: reset root [$root getName] ([[$root getMaster] getName]),\
  [llength $request_loads] loads of the request's stage 2."

# Trial wiring. A trial gate's output net gets the wire capacitance of its
# length, since the extracted parasitics know no new net.
set wire_capacitance 0.173
proc trial_net {name driver_pin load_pin} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  reconnect $driver_pin $net
  reconnect $load_pin $net
  set length [distance [$driver_pin getInst] [$load_pin getInst]]
  set_load [expr {$length * $::wire_capacitance}] [get_nets $name]
  return $net
}

proc stage_slack {from to} {
  set slack ""
  foreach path [find_timing_paths -from [get_pins [$from getName]/CLK] -to [get_pins [$to getName]/D] \
    -path_delay max -corner slow] {
    set slack [get_property $path slack]
  }
  if {$slack eq ""} {
    utl::error FLW 730 "ECO: no path from [$from getName] to [$to getName]."
  }
  return $slack
}

# Each candidate flop within reach is tried with the nearest free gate, and
# the one whose stage 2 to stage 3 path has the most setup slack at the slow
# corner is kept. Its clock arrival counts in that slack.
proc choose_third {label second gate_master gate_inputs reach} {
  set candidates {}
  foreach flop [spares SDFHx1*] {
    set length [distance $flop $second]
    if {$length <= $reach} {
      lappend candidates [list $length $flop]
    }
  }
  set best ""
  foreach item [lsort -real -index 0 $candidates] {
    lassign $item length flop
    set gate [nearest [spares $gate_master] $flop]
    set saved {}
    foreach iterm [spare_inputs $gate] net $gate_inputs {
      lappend saved $iterm [$iterm getNet]
      reconnect $iterm $net
    }
    set d_pin [$flop findITerm D]
    lappend saved $d_pin [$d_pin getNet]
    set net [trial_net eco_sync_trial [$gate findITerm Y] $d_pin]
    set slack [stage_slack $second $flop]
    utl::info FLW 731 [format "ECO: %s candidate %s at %.1f um with %s: %.1f ps from stage 2 at the slow corner." \
      $label [$flop getName] $length [$gate getName] $slack]
    reconnect [$gate findITerm Y] NULL
    dict for {iterm old} $saved {
      reconnect $iterm $old
    }
    odb::dbNet_destroy $net
    if {$best eq "" || $slack > [lindex $best 0]} {
      set best [list $slack $flop $gate]
    }
  }
  if {$best eq ""} {
    utl::error FLW 732 "ECO: no free spare flop within $reach um of [$second getName]."
  }
  lassign $best slack flop gate
  utl::info FLW 733 [format "ECO: %s third stage %s with %s, %.1f ps." $label [$flop getName] [$gate getName] $slack]
  lappend ::used [$flop getName] [$gate getName]
  return [list $flop $gate]
}

# A net that gains a pin is routed again by the incremental global route,
# which takes its wire off the held layers. So the third flop's reset comes
# from the leaf of the reset tree nearest to stage 2 that has no wire above
# M5, with the reset's polarity.
set reset_leaf ""
set queue [list [list [[$root findITerm Y] getNet] [string match INV* [[$root getMaster] getName]]]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inversions
  if {$inversions % 2 == 0 && ![held_wire $net]} {
    set length [distance $request_second [[driver $net] getInst]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set length [expr {min($length, [distance $request_second [$iterm getInst]])}]
      }
    }
    if {$reset_leaf eq "" || $length < $reset_leaf_length} {
      set reset_leaf $net
      set reset_leaf_length $length
    }
  }
  foreach iterm [$net getITerms] {
    set master [master_of $iterm]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
}
if {$reset_leaf eq ""} {
  utl::error FLW 740 "ECO: the reset tree has no net with the reset's polarity below M6."
}
utl::info FLW 741 [format "ECO: third flop's reset from %s, %.1f um from the request's stage 2." \
  [$reset_leaf getName] $reset_leaf_length]

lassign [choose_third request $request_second NOR2x1* [list $request_out $reset_leaf] 80] request_third request_nor
lassign [choose_third reset $reset_second INVx* [list $reset_out] 80] reset_third reset_inverter
set reset_nor [nearest [spares NOR2x1*] $root]
lappend used [$reset_nor getName]
set root_driver [nearest [spares INVx*] $root]
lappend used [$root_driver getName]

set cut_nets {}
set joined_nets {}
set new_nets {}
# pins that leave their nets
foreach iterm $request_loads {
  cut_pin $iterm
}
foreach inst [list $request_nor $reset_inverter $reset_nor $root_driver] {
  foreach iterm [spare_inputs $inst] {
    cut_pin $iterm
  }
}
cut_pin [$request_third findITerm D]
cut_pin [$reset_third findITerm D]
cut_pin $root_in
cut_pin [pin $state_first D]
foreach tap $reset_taps {
  cut_pin [lindex $tap 0]
}

global_route -start_incremental

# request: stage 3 <= stage 2 outside reset, and the core reads stage 3
lassign [spare_inputs $request_nor] nor_a nor_b
join_pin $nor_a $request_out
join_pin $nor_b $reset_leaf
join_pin [$request_third findITerm D] [new_net request_next [$request_nor findITerm Y]]
set request_third_out [[pin $request_third QN] getNet]
foreach iterm $request_loads {
  join_pin $iterm $request_third_out
}

# reset: stage 3 <= stage 2, rst = ~stage2 | ~stage3 into the root, and the
# pclk side takes ~stage3 alone
set reset_third_out [[pin $reset_third QN] getNet]
join_pin [lindex [spare_inputs $reset_inverter] 0] $reset_out
set reset_next [new_net reset_next [$reset_inverter findITerm Y]]
join_pin [$reset_third findITerm D] $reset_next
lassign [spare_inputs $reset_nor] nor_a nor_b
join_pin $nor_a $reset_out
join_pin $nor_b $reset_third_out
join_pin [lindex [spare_inputs $root_driver] 0] [new_net reset_done [$reset_nor findITerm Y]]
join_pin $root_in [new_net reset [$root_driver findITerm Y]]
join_pin [$state_first findITerm D] $reset_third_out
foreach tap $reset_taps {
  lassign $tap iterm inversions
  join_pin $iterm [expr {$inversions % 2 ? $reset_next : $reset_out}]
}

foreach inst [list $request_third $request_nor $reset_third $reset_inverter $reset_nor $root_driver] {
  utl::info FLW 737 "ECO: spare [$inst getName] ([[$inst getMaster] getName]) used."
}
utl::info FLW 738 "ECO: cut [lsort -unique $cut_nets]; joined [lsort -unique $joined_nets]; new $new_nets."

set file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $file [join [lsort -unique [concat $new_nets $joined_nets]] \n]
close $file

set_routing_layers -signal M2-M5
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
