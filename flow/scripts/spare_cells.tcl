# Spare cells for metal-only changes, fixed in groups over the L

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# rows, by their lower edge
set row_lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_lines [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $row_lines]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# inner corner of the L, where the rows beside the notch end
set core_left inf
set core_right 0
dict for {level segments} $row_lines {
  foreach segment $segments {
    set core_left [expr {min($core_left, [lindex $segment 0])}]
    set core_right [expr {max($core_right, [lindex $segment 1])}]
  }
}
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {([lindex $row_levels 0] + [lindex $row_levels end] + $row_height) / 2}]
set inner_x 0
set inner_y 0
dict for {level segments} $row_lines {
  foreach segment $segments {
    lassign $segment x1 x2
    if {$level >= $middle_y} {
      set inner_x [expr {max($inner_x, $x2)}]
    } elseif {$x2 > $middle_x} {
      set inner_y [expr {max($inner_y, $level + $row_height)}]
    }
  }
}

# taps and other fixed cells, by row
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# Pin edges of the macros: the sides of each outline that hold its signal
# pins. The rows in front of them are kept for the capture flops and the hold
# buffers on every input, so no spare comes within 10 um of one. That also
# keeps spares out of the 20 um channels between facing banks.
set clearance [expr {10 * $dbu}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set left [$outline xMin]
  set bottom [$outline yMin]
  set right [$outline xMax]
  set top [$outline yMax]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list [list [expr {[$pin xMin] - $left}] left] [list [expr {$right - [$pin xMax]}] right] \
      [list [expr {[$pin yMin] - $bottom}] bottom] [list [expr {$top - [$pin yMax]}] top]]
    dict set sides [lindex [lsort -integer -index 0 $gaps] 0 1] 1
  }
  foreach side [dict keys $sides] {
    switch $side {
      left {lappend pin_edges [list $left $bottom $left $top]}
      right {lappend pin_edges [list $right $bottom $right $top]}
      bottom {lappend pin_edges [list $left $bottom $right $bottom]}
      top {lappend pin_edges [list $left $top $right $top]}
    }
  }
}

proc box_distance {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  return [expr {hypot($dx, $dy)}]
}

# Sites for the cells of a group over a band of rows centred on (x, y). Each
# cell goes to the row with the least width so far, widest cells first, and
# each row's share runs left to right from the centre less half its width,
# past any fixed cell. Returns one {x y orientation} a cell, or nothing where
# the band leaves the rows or comes too near a pin edge.
proc plan_group {widths center_x center_y band layout} {
  dict with layout {}
  set first [expr {[lsearch -integer -bisect $row_levels $center_y] - $band / 2}]
  set last [expr {$first + $band - 1}]
  if {$first < 0 || $last >= [llength $row_levels] \
    || [lindex $row_levels $last] - [lindex $row_levels $first] != ($band - 1) * $row_height} {
    return {}
  }

  set order {}
  set index 0
  foreach width $widths {
    lappend order [list $width $index]
    incr index
  }
  set fill [lrepeat $band 0]
  set shares [lrepeat $band {}]
  foreach item [lsort -integer -decreasing -index 0 $order] {
    lassign $item width index
    set row 0
    for {set other 1} {$other < $band} {incr other} {
      if {[lindex $fill $other] < [lindex $fill $row]} {
        set row $other
      }
    }
    lset fill $row [expr {[lindex $fill $row] + $width}]
    lset shares $row end+1 $index
  }

  set positions [lrepeat [llength $widths] {}]
  for {set row 0} {$row < $band} {incr row} {
    set y [lindex $row_levels [expr {$first + $row}]]
    set start [expr {$center_x - [lindex $fill $row] / 2}]
    set found {}
    foreach segment [dict get $row_lines $y] {
      if {[lindex $segment 0] <= $start && $start < [lindex $segment 1]} {
        set found $segment
      }
    }
    if {$found eq ""} {
      return {}
    }
    lassign $found x1 x2 orientation
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set x [expr {$x1 + $site_width * int(ceil(double($start - $x1) / $site_width))}]
    foreach index [lindex $shares $row] {
      set width [lindex $widths $index]
      set moved 1
      while {$moved} {
        set moved 0
        foreach interval $taken {
          lassign $interval blocked_left blocked_right
          if {$x < $blocked_right && $x + $width > $blocked_left} {
            set x [expr {$x1 + $site_width * int(ceil(double($blocked_right - $x1) / $site_width))}]
            set moved 1
          }
        }
      }
      if {$x + $width > $x2} {
        return {}
      }
      set box [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
      foreach edge $pin_edges {
        if {[box_distance $box $edge] < $clearance} {
          return {}
        }
      }
      lset positions $index [list $x $y $orientation]
      set x [expr {$x + $width}]
    }
  }
  return $positions
}

# Instances of a group at their sites, fixed. Every input of a gate and the D
# of every flop go to a tie-low cell of the group, at most tie_fanout to one.
# Flops clock from the clk port's own net, ahead of any gate, and shift on
# scan_en, so that the stitching puts them on the clk chains. Gates and ties
# are dont_touch. The flops are not, because the tree builder reconnects
# their clock pins.
proc build_group {group cells positions clock_net enable_net tie_fanout} {
  set block [ord::get_db_block]
  set counts [dict create]
  set ties {}
  set loads {}
  set kept {}
  set boxes {}
  foreach cell $cells position $positions {
    lassign $cell kind master
    lassign $position x y orientation
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master spare_${group}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax]]
    switch $kind {
      flop {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        lappend loads [$inst findITerm D]
        continue
      }
      tielo {
        lappend ties $inst
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
      }
    }
    lappend kept $inst
  }

  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block spare_${group}_low_$index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $loads [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  return [list $boxes $counts]
}

# Mix. Data-flow groups stand where a functional change is most likely and
# take the first count, area groups the second. The library has no 2:1 mux,
# so an AO22 with one of the inverters on its select stands in. Spare flops
# take the scan flop that most of the design's flops use.
set flop_counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict incr flop_counts $name
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set mix [list \
  inv INVx2_ASAP7_75t_R 8 6 \
  buf BUFx2_ASAP7_75t_R 4 3 \
  nand2 NAND2x1_ASAP7_75t_R 6 4 \
  nor2 NOR2x1_ASAP7_75t_R 6 4 \
  ao21 AO21x1_ASAP7_75t_R 4 2 \
  ao22 AO22x1_ASAP7_75t_R 4 3 \
  flop $flop_master 6 3]
set tie_fanout 12
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]

set group_cells [dict create]
set group_widths [dict create]
foreach size {flow area} {
  set cells {}
  set inputs 0
  foreach {kind name flow_count area_count} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 651 "No cell $name for the spares."
    }
    set count [expr {$size eq "flow" ? $flow_count : $area_count}]
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $kind $master]
      if {$kind eq "flop"} {
        incr inputs
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    }
  }
  for {set n 0} {$n < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr n} {
    lappend cells [list tielo $tie_low]
  }
  lappend cells [list tiehi $tie_high]
  set widths {}
  foreach cell $cells {
    lappend widths [[lindex $cell 1] getWidth]
  }
  dict set group_cells $size $cells
  dict set group_widths $size $widths
}
set band [dict create flow 6 area 4]

# Candidate centres every 2 um along every eighth row, clear of the pin edges
set step [expr {2 * $dbu}]
set candidates {}
for {set level 0} {$level < [llength $row_levels]} {incr level 8} {
  set y [lindex $row_levels $level]
  foreach segment [dict get $row_lines $y] {
    lassign $segment x1 x2
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
      set clear 1
      foreach edge $pin_edges {
        if {[box_distance [list $x $y $x $y] $edge] < $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend candidates [list $x $y]
      }
    }
  }
}

# Anchors: the centroids of the fetch units, the filters, the compositor and
# the register file in the placement just made, and the inner corner, next to
# the pixel output and the advance source.
set units {u_inset_fetch u_periph_fetch u_inset_filter u_periph_filter u_composite u_regs}
set sums [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit ni $units || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend sums $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchors {}
foreach unit $units {
  if {![dict exists $sums $unit]} {
    utl::error FLW 652 "No placed cell of $unit for its spares."
  }
  set points [dict get $sums $unit]
  set x_sum 0
  set y_sum 0
  foreach point $points {
    incr x_sum [lindex $point 0]
    incr y_sum [lindex $point 1]
  }
  lappend anchors [list [string range $unit 2 end] [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
}
lappend anchors [list corner $inner_x $inner_y]

set layout [dict create row_lines $row_lines row_levels $row_levels row_height $row_height \
  site_width $site_width occupied $occupied pin_edges $pin_edges clearance $clearance]
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set enable_held [$enable_net isDoNotTouch]
$enable_net setDoNotTouch 0
set centres {}
set totals [dict create]

# Data-flow groups at the free sites nearest their anchors
foreach anchor $anchors {
  lassign $anchor group anchor_x anchor_y
  set by_distance {}
  foreach candidate $candidates {
    lassign $candidate x y
    lappend by_distance [list [expr {hypot($x - $anchor_x, $y - $anchor_y)}] $x $y]
  }
  set positions {}
  foreach item [lsort -real -index 0 $by_distance] {
    lassign $item distance x y
    set positions [plan_group [dict get $group_widths flow] $x $y [dict get $band flow] $layout]
    if {[llength $positions]} {
      break
    }
  }
  if {![llength $positions]} {
    utl::error FLW 653 "No room for the spare group $group."
  }
  lassign [build_group $group [dict get $group_cells flow] $positions $clock_net $enable_net $tie_fanout] boxes counts
  foreach box $boxes {
    lassign $box x1 y1 x2
    dict lappend occupied $y1 [list $x1 $x2]
  }
  dict set layout occupied $occupied
  dict for {kind count} $counts {
    dict incr totals $kind $count
  }
  lappend centres [list $x $y]
  utl::info FLW 654 [format "Spare group %s: %d cells at (%.1f, %.1f) um, %.1f um from its anchor." \
    $group [llength $positions] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / $dbu}]]
}

# Area groups, each at the candidate farthest from every group so far, until
# no part of the L is far from one
set group_count 24
set nearest {}
foreach candidate $candidates {
  lassign $candidate x y
  set best inf
  foreach centre $centres {
    set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  lappend nearest $best
}
set area 1
while {[llength $centres] < $group_count} {
  set pick 0
  for {set index 1} {$index < [llength $nearest]} {incr index} {
    if {[lindex $nearest $index] > [lindex $nearest $pick]} {
      set pick $index
    }
  }
  if {[lindex $nearest $pick] < 0} {
    utl::error FLW 655 "No room for [expr {$group_count - [llength $centres]}] more spare groups."
  }
  lassign [lindex $candidates $pick] x y
  set positions [plan_group [dict get $group_widths area] $x $y [dict get $band area] $layout]
  if {![llength $positions]} {
    lset nearest $pick -1
    continue
  }
  set group [format area%02d $area]
  lassign [build_group $group [dict get $group_cells area] $positions $clock_net $enable_net $tie_fanout] boxes counts
  foreach box $boxes {
    lassign $box x1 y1 x2
    dict lappend occupied $y1 [list $x1 $x2]
  }
  dict set layout occupied $occupied
  dict for {kind count} $counts {
    dict incr totals $kind $count
  }
  utl::info FLW 654 [format "Spare group %s: %d cells at (%.1f, %.1f) um, %.1f um from the nearest group." \
    $group [llength $positions] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[lindex $nearest $pick] / $dbu}]]
  lappend centres [list $x $y]
  set index 0
  foreach candidate $candidates {
    set distance [lindex $nearest $index]
    if {$distance >= 0} {
      lset nearest $index [expr {min($distance, hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y))}]
    }
    incr index
  }
  incr area
}
$enable_net setDoNotTouch $enable_held
global_connect

# Farthest points from a group: among the candidates, and on any row, which
# includes the SRAM channels
set farthest_clear [tcl::mathfunc::max {*}$nearest]
set farthest 0
for {set level 0} {$level < [llength $row_levels]} {incr level 8} {
  set y [lindex $row_levels $level]
  foreach segment [dict get $row_lines $y] {
    lassign $segment x1 x2
    for {set x $x1} {$x < $x2} {incr x $step} {
      set best inf
      foreach centre $centres {
        set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      set farthest [expr {max($farthest, $best)}]
    }
  }
}
set total 0
set summary {}
foreach kind [dict keys $totals] {
  incr total [dict get $totals $kind]
  lappend summary "[dict get $totals $kind] $kind"
}
utl::info FLW 656 [format "Spare cells: %d in %d groups (%s)." $total [llength $centres] [join $summary {, }]]
utl::info FLW 657 [format "Every row clear of the pin edges lies within %.1f um of a spare group, and every row within %.1f um." \
  [expr {$farthest_clear / $dbu}] [expr {$farthest / $dbu}]]
