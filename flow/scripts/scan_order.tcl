# Scan chains ordered along the clock tree
#
# The chains were stitched by location after placement. A neighbour on
# another leaf of the tree misses hold at the fast corner unless its branch
# splits off low in the tree, because the derates on the two branches below
# the split come on top of any skew, and that took most of the hold buffers.
# Each chain keeps its flops and ports, but now runs through one leaf net
# after another, and goes from a leaf to the one whose hold cost and
# distance are least.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The scan input behind a net, through buffers
proc scan_input_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[scan_is_buffer $inst]} {
      set found [scan_input_of [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets with neither load nor port lose their buffer drivers, back up to a
# net that still has a load.
proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![scan_is_buffer $driver]} {
    return
  }
  set input NULL
  if {$driver ne ""} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    scan_remove_unloaded $input
  }
}

# Clock tree above a register: the nets from its leaf up to the port, each
# with the late arrival at the pin that drives it
proc scan_tree_path {net} {
  set name [$net getName]
  if {[info exists ::scan_tree_path_of($name)]} {
    return $::scan_tree_path_of($name)
  }
  set path {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set pin "[$driver getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string match ICG* $master]} {
      set above [[$driver findITerm CLK] getNet]
    } else {
      set above [[$driver findITerm A] getNet]
    }
    set path [concat [list [list $name $arrival]] [scan_tree_path $above]]
  }
  if {$path eq ""} {
    set path [list [list $name 0.0]]
  }
  set ::scan_tree_path_of($name) $path
  return $path
}

# Arrival where two leaves' paths from the port part
proc scan_common_arrival {path_a path_b} {
  array set on_a {}
  foreach item $path_a {
    set on_a([lindex $item 0]) [lindex $item 1]
  }
  foreach item $path_b {
    if {[info exists on_a([lindex $item 0])]} {
      return [lindex $item 1]
    }
  }
  return 0.0
}

# Hold that a step from one leaf to another must make up, in ps: the late
# arrival of the capture leaf less the launch leaf's, and the derate on
# both branches below their common point. Up to the budget it costs
# nothing, since the flop's own clock to output covers it.
set ::scan_derate 0.05
set ::scan_hold_budget 10.0
proc scan_hold_cost {from to} {
  lassign $::scan_leaf($from) from_arrival from_path
  lassign $::scan_leaf($to) to_arrival to_path
  set common [scan_common_arrival $from_path $to_path]
  set need [expr {$to_arrival - $from_arrival + $::scan_derate * ($to_arrival - $common + $from_arrival - $common)}]
  return [expr {max(0.0, $need - $::scan_hold_budget)}]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A path from start through the flops, with its end left open, is shortened
# by reversing any piece whose reversal saves wire.
proc scan_two_opt {start flops} {
  set points [list $start]
  foreach inst $flops {
    lappend points [scan_centre $inst]
  }
  set count [llength $flops]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [scan_distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
        set after [scan_distance [lindex $points [expr {$i - 1}]] [lindex $points $j]]
        if {$j < $count} {
          set before [expr {$before + [scan_distance [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
          set after [expr {$after + [scan_distance [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr {$j + 1}] end]]
          set flops [concat [lrange $flops 0 [expr {$i - 2}]] [lreverse [lrange $flops [expr {$i - 1}] [expr {$j - 1}]]] \
            [lrange $flops $j end]]
          set improved 1
        }
      }
    }
  }
  return $flops
}

# Wire between neighbours, in um
proc scan_wire {chains} {
  set total 0
  foreach order $chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
      set total [expr {$total + [scan_distance [scan_centre [lindex $order [expr {$i - 1}]]] [scan_centre [lindex $order $i]]]}]
    }
  }
  return [expr {round($total / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Chains as they stand
set chains {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set order {}
  set net [$port getNet]
  while {$net ne "NULL" && [set si [scan_input_of $net]] ne ""} {
    set inst [$si getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $order
}
set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
utl::info FLW 734 "Scan chains of [join $lengths {, }] flops."

# A ps of hold to make up costs as much as this much wire (um): a hold
# buffer covers about 15 ps at the fast corner, and we rate it as 20 um.
set scan_um_per_ps [expr {20.0 / 15.0}]

set chain_index 0
set new_chains {}
foreach order $chains {
  # leaves of this chain
  array unset ::scan_leaf
  array unset members
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend members($leaf) $inst
  }
  foreach leaf [array names members] {
    set sum 0.0
    set x_sum 0
    set y_sum 0
    foreach inst $members($leaf) {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      lassign [scan_centre $inst] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $members($leaf)]
    set ::scan_leaf($leaf) [list [expr {$sum / $count}] [scan_tree_path [$block findNet $leaf]]]
    set leaf_centre($leaf) [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }

  # leaves one after another, from the scan input's side
  set port [$block findBTerm "scan_in\[$chain_index\]"]
  set box [$port getBBox]
  set position [list [$box xMin] [$box yMin]]
  set current ""
  set left [array names members]
  set new_order {}
  while {[llength $left] > 0} {
    set best ""
    set best_cost 0
    foreach leaf $left {
      lassign $leaf_centre($leaf) x y
      set cost [expr {(abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])) / double($microns)}]
      if {$current ne ""} {
        set cost [expr {$cost + $scan_um_per_ps * [scan_hold_cost $current $leaf]}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]

    # within the leaf, nearest flop next, then shortened by reversing pieces
    set pending $members($best)
    set piece {}
    set from $position
    while {[llength $pending] > 0} {
      set nearest ""
      set nearest_distance 0
      foreach inst $pending {
        set distance [scan_distance $from [scan_centre $inst]]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
      lappend piece $nearest
      set from [scan_centre $nearest]
      set pending [lsearch -all -inline -not -exact $pending $nearest]
    }
    set piece [scan_two_opt $position $piece]
    set new_order [concat $new_order $piece]
    set position [scan_centre [lindex $piece end]]
    set current $best
  }

  # A chain must not end on the first stage of a synchronizer, whose
  # output may be metastable.
  set position [expr {[llength $new_order] - 1}]
  while {[regexp {(^|\.)stage1(\$|\[|$)} [[lindex $new_order $position] getName]]} {
    incr position -1
  }
  set last [lindex $new_order $position]
  set new_order [concat [lreplace $new_order $position $position] [list $last]]
  lappend new_chains $new_order
  incr chain_index
}

# The buffer behind a scan output whose input is the last flop's QN
proc scan_output_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![scan_is_buffer $driver]} {
      utl::error FLW 732 "[$net getName] is driven by [$driver getName], not by a buffer."
    }
    set above [[$driver findITerm A] getNet]
    foreach other [$above getITerms] {
      if {[$other isOutputSignal] && [scan_is_buffer [$other getInst]]} {
        return [scan_output_buffer $above]
      }
    }
    return $driver
  }
  utl::error FLW 733 "[$net getName] has no driver."
}

# Stitch again
# Each scan input leaves its old net, and takes the QN net of the flop now
# before it. The port buffer moves beside the new last flop.
set old_nets {}
set chain_index 0
foreach order $new_chains {
  foreach inst $order {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
    }
    $iterm disconnect
  }
  set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_so]
      [$inst findITerm QN] connect $net
    }
  }
  set buffer [scan_output_buffer [[$block findBTerm "scan_out\[$chain_index\]"] getNet]]
  set input [$buffer findITerm A]
  lappend old_nets [[$input getNet] getName]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  incr chain_index
}
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set before [llength [$block getInsts]]
  scan_remove_unloaded $net
  incr removed [expr {$before - [llength [$block getInsts]]}]
}

# Neighbours that share a leaf, before and after
proc scan_same_leaf {chains} {
  set same 0
  foreach order $chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[[[lindex $order $i] findITerm CLK] getNet] eq [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr same
      }
    }
  }
  return $same
}
utl::info FLW 731 "Scan chains ordered along the clock tree: neighbours on one leaf [scan_same_leaf $chains] before, [scan_same_leaf $new_chains] after; $removed buffers removed."
utl::info FLW 735 "Wire between neighbours [scan_wire $chains] um before, [scan_wire $new_chains] um after."
