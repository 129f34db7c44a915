# Copies of the abstract in a trial top, one in each orientation: the two eyes
# as R0 and MY, and the same pair mirrored in x as MX and R180

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(HANDOFF_LEF)

# Name and orientation of each copy, from left to right, and where its notch
# and its interfaces must then lie. APB, clocks, resets and scan are the other
# pins. The copies stand in one row, so that the chip grid on Pad, which runs
# across them, joins all four.
set copies {
  u_r0   R0   {notch {upper right} axi bottom pix notch other left}
  u_my   MY   {notch {upper left} axi bottom pix notch other right}
  u_mx   MX   {notch {lower right} axi top pix notch other left}
  u_r180 R180 {notch {lower left} axi top pix notch other right}
}

set netlist [open $::env(PAIR_NETLIST) w]
puts $netlist "module $::env(DESIGN_NAME)_pair ();"
foreach {name orientation expected} $copies {
  puts $netlist "  $::env(DESIGN_NAME) $name ();"
}
puts $netlist "endmodule"
close $netlist
read_verilog $::env(PAIR_NETLIST)
link_design $::env(DESIGN_NAME)_pair

# floorplan: the copies side by side, 8.64 um apart and from the die edge
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set gap 8.64
set die_width [expr {4 * $width + 5 * $gap}]
set die_height [expr {$height + 2 * $gap}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
source $::env(MAKE_TRACKS)

# Sites (0.054 um) and M5 tracks (0.048 um) repeat together every 0.432 um,
# rows (0.27 um) and M4 tracks (0.048 um) every 2.16 um. A copy mirrored about
# its vertical axis must sit 0.216 um off the first lattice, and one mirrored
# about its horizontal axis 1.08 um off the second: its pins then fall on
# tracks and its cells on sites and rows. place_macro alone would move a
# mirrored copy 0.024 um onto the tracks and off the sites or rows.
set x $gap
foreach {name orientation expected} $copies {
  set x_offset [expr {$orientation in {MY R180} ? 0.216 : 0}]
  set y_offset [expr {$orientation in {MX R180} ? 1.08 : 0}]
  place_macro -macro_name $name -location [list [expr {$x + $x_offset}] [expr {$gap + $y_offset}]] \
    -orientation $orientation
  set x [expr {$x + $width + $gap}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc placed {transform box} {
  set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $transform apply $rect
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

proc touches {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

# The part of the copy's box that no OVERLAP rectangle covers, which must be
# one rectangle in a corner
proc uncovered {bbox boxes} {
  lassign $bbox x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set free {}
  set area 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set cell [list $left $bottom $right $top]
      set covered 0
      foreach box $boxes {
        if {[lindex $box 0] <= $left && $right <= [lindex $box 2]
            && [lindex $box 1] <= $bottom && $top <= [lindex $box 3]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend free $cell
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
      }
    }
  }
  if {![llength $free]} {
    return {}
  }
  set notch [list [tcl::mathfunc::min {*}[lmap cell $free {lindex $cell 0}]] \
    [tcl::mathfunc::min {*}[lmap cell $free {lindex $cell 1}]] \
    [tcl::mathfunc::max {*}[lmap cell $free {lindex $cell 2}]] \
    [tcl::mathfunc::max {*}[lmap cell $free {lindex $cell 3}]]]
  lassign $notch u1 v1 u2 v2
  if {$area != ($u2 - $u1) * ($v2 - $v1)} {
    return {}
  }
  return $notch
}

proc corner {bbox notch} {
  if {![llength $notch]} {
    return none
  }
  set vertical [expr {[lindex $notch 1] == [lindex $bbox 1] ? "lower"
    : [lindex $notch 3] == [lindex $bbox 3] ? "upper" : "inner"}]
  set horizontal [expr {[lindex $notch 0] == [lindex $bbox 0] ? "left"
    : [lindex $notch 2] == [lindex $bbox 2] ? "right" : "inner"}]
  return "$vertical $horizontal"
}

# the edge of the copy or of its notch that a pin shape ends on
proc side {box bbox notch} {
  foreach {index name} {0 left 2 right 1 bottom 3 top} {
    if {[lindex $box $index] == [lindex $bbox $index]} {
      return $name
    }
  }
  if {[llength $notch] && [touches $box $notch]} {
    return notch
  }
  return inside
}

# signal pins on the tracks of their layer
proc on_track {block layer centre_x centre_y} {
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set centre $centre_y
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set centre $centre_x
  }
  return [expr {($centre - $origin) % $step == 0}]
}

set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site [$row getSite]
set notches {}

foreach {name orientation expected} $copies {
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  set bbox [placed $transform [odb::Rect 0 0 [$master getWidth] [$master getHeight]]]
  lassign $bbox x_min y_min
  if {($x_min - $row_x) % [$site getWidth]} {
    lappend failures "$name off the sites"
  }
  if {($y_min - $row_y) % [$site getHeight]} {
    lappend failures "$name off the rows"
  }

  # notch and keep-out
  set overlap {}
  set shapes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
      lappend overlap [placed $transform $box]
    } else {
      lappend shapes "OBS [[$box getTechLayer] getName]" [placed $transform $box]
    }
  }
  set notch [expr {[llength $overlap] ? [uncovered $bbox $overlap] : {}}]
  set where [corner $bbox $notch]
  dict set notches $name $notch
  if {![llength $overlap]} {
    lappend failures "$name has no OVERLAP rectangles"
  } elseif {$where ne [dict get $expected notch]} {
    lappend failures "$name notch $where, not [dict get $expected notch]"
  }

  set on 0
  set off {}
  set sides {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shape [placed $transform $box]
        lappend shapes "pin [$mterm getName]" $shape
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        lassign $shape x1 y1 x2 y2
        if {[on_track $block [$box getTechLayer] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]} {
          incr on
        } else {
          lappend off [$mterm getName]
        }
        set interface [regsub {_.*|\[.*} [$mterm getName] ""]
        if {$interface ni {axi pix}} {
          set interface other
        }
        dict lappend sides $interface [side $shape $bbox $notch]
      }
    }
  }
  utl::info FLW 904 [format "%s %s at (%.3f, %.3f) um: %d pin shapes on their tracks, %d off %s" \
    $name $orientation [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] \
    $on [llength $off] [lrange $off 0 4]]
  if {[llength $off]} {
    lappend failures "$name pins off track"
  }

  set inside {}
  if {[llength $notch]} {
    foreach {owner shape} $shapes {
      if {[overlaps $shape $notch]} {
        lappend inside $owner
      }
    }
  }
  set found {}
  foreach interface {axi pix other} {
    set edges [expr {[dict exists $sides $interface] ? [lsort -unique [dict get $sides $interface]] : "none"}]
    set label [expr {$interface eq "other" ? "other pins" : "${interface}_*"}]
    lappend found "$label $edges"
    if {$edges ne [list [dict get $expected $interface]]} {
      lappend failures "$name $label on $edges, not [dict get $expected $interface]"
    }
  }
  utl::info FLW 907 "$name: notch $where ([lmap value $notch {ord::dbu_to_microns $value}]),\
    [llength $overlap] OVERLAP rectangles, [string trimright "[llength $inside] shapes in the notch [lrange $inside 0 4]"],\
    [join $found {, }]"
  if {[llength $inside]} {
    lappend failures "$name has shapes in its notch"
  }
}

# A chip grid on the open layer, crossing every copy, lands on their supply
# pins through the cut layer below it.
set grid_layer $::env(PAIR_GRID_LAYER)
set pin_layer [[[$tech findLayer $grid_layer] getLowerLayer] getLowerLayer]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer $grid_layer -width 2.0 -pitch 21.6 -offset 5.4
define_pdn_grid -name blocks -macro -cells $::env(DESIGN_NAME) -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid blocks -layers [list [$pin_layer getName] $grid_layer]
if {[catch {pdngen} message]} {
  lappend failures "the chip grid on $grid_layer: $message"
}

foreach {name orientation expected} $copies {
  set bbox [[$block findInst $name] getBBox]
  set notch [dict get $notches $name]
  set landed {}
  foreach net_name {VDD VSS} {
    set vias 0
    set stray 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {[llength $notch] && [overlaps $box $notch]} {
          incr stray
        } elseif {[$wire xMin] >= [$bbox xMin] && [$wire xMax] <= [$bbox xMax]
                  && [$wire yMin] >= [$bbox yMin] && [$wire yMax] <= [$bbox yMax]} {
          incr vias
        }
      }
    }
    lappend landed "$net_name $vias"
    if {$vias == 0} {
      lappend failures "$name $net_name has no via from $grid_layer"
    }
    if {$stray} {
      lappend failures "$name $net_name has $stray vias in the notch"
    }
  }
  utl::info FLW 905 "$name: vias from the chip grid on $grid_layer to [$pin_layer getName]: [join $landed {, }]"
}

if {[llength $failures]} {
  utl::error FLW 906 "Copies of the abstract: [join $failures {; }]"
}
