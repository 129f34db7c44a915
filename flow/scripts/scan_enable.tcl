# Buffer tree for scan_en by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set fanout 24

# scan_en was kept from placement's buffering until now. Buffers that
# synthesis put on it give way too, so the tree starts from the port's net
# with every load on it.
set root [[$block findBTerm scan_en] getNet]
$root setDoNotTouch 0
set dissolved 1
while {$dissolved} {
  set dissolved 0
  foreach iterm [$root getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $root
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set dissolved 1
  }
}

# Loads are halved along the longer side until a group is small enough for one
# buffer, which then stands at the group's centre.
proc split_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set middle [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$middle - 1}]] $fanout] \
    [split_groups [lrange $items $middle end] $fanout]]
}

set items {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
}
set load_count [llength $items]

# Above the leaves a buffer drives a few others spread over a part of the
# die, so those levels take a fanout of 6 to keep their wires short.
set upper_fanout 6
set level 0
set buffers 0
while {[llength $items] > ($level == 0 ? $fanout : $upper_fanout)} {
  set next_items {}
  set index 0
  foreach group [split_groups $items [expr {$level == 0 ? $fanout : $upper_fanout}]] {
    # A net and a cell of the same name stop the netlist readers of sign-off.
    set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    set x_sum 0
    set y_sum 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_items [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set items $next_items
  incr level
}
# One strong buffer at the centre of the top level takes the port's long net,
# which the port's driver alone would leave too slow at the far end.
set root_master [$db findMaster BUFx12_ASAP7_75t_R]
set net [odb::dbNet_create $block scan_en_tree_root]
set buffer [odb::dbInst_create $block $root_master scan_en_buffer_root]
set x_sum 0
set y_sum 0
foreach item $items {
  lassign $item x y iterm
  $iterm disconnect
  $iterm connect $net
  incr x_sum $x
  incr y_sum $y
}
[$buffer findITerm Y] connect $net
[$buffer findITerm A] connect $root
$buffer setLocation [expr {$x_sum / [llength $items]}] [expr {$y_sum / [llength $items]}]
$buffer setPlacementStatus PLACED
incr buffers

global_connect

utl::info FLW 631 "scan_en: $load_count loads under $buffers buffers in $level levels."
