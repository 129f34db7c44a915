# Two copies of the abstract in a trial top, one mirrored, as for two eyes

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(HANDOFF_LEF)

set netlist [open $::env(PAIR_NETLIST) w]
puts $netlist "module $::env(DESIGN_NAME)_pair ();"
puts $netlist "  $::env(DESIGN_NAME) u_left ();"
puts $netlist "  $::env(DESIGN_NAME) u_right ();"
puts $netlist "endmodule"
close $netlist
read_verilog $::env(PAIR_NETLIST)
link_design $::env(DESIGN_NAME)_pair

# floorplan: the two side by side, 8.64 um apart and from the die edge
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set gap 8.64
set die_width [expr {2 * $width + 3 * $gap}]
set die_height [expr {$height + 2 * $gap}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
source $::env(MAKE_TRACKS)

# The left eye as laid out and the right eye mirrored about its vertical axis.
# Sites (0.054 um) and M5 tracks (0.048 um) repeat together every 0.432 um.
# The mirrored copy must sit 0.216 um off that lattice: its M5 pins then fall
# on tracks and its cells on sites. place_macro alone would move it 0.024 um
# onto the tracks and off the sites.
place_macro -macro_name u_left -location [list $gap $gap] -orientation R0
place_macro -macro_name u_right -location [list [expr {2 * $gap + $width + 0.216}] $gap] -orientation MY

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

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

foreach name {u_left u_right} {
  set inst [$block findInst $name]
  set bbox [$inst getBBox]
  set orientation [$inst getOrient]
  if {([$bbox xMin] - $row_x) % [$site getWidth] || ([$bbox yMin] - $row_y) % [$site getHeight]} {
    lappend failures "$name off the sites"
  }
  set on 0
  set off {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orientation in {MY R180}} {
          set x [expr {[$master getWidth] - $x}]
        }
        if {$orientation in {MX R180}} {
          set y [expr {[$master getHeight] - $y}]
        }
        if {[on_track $block [$box getTechLayer] [expr {[$bbox xMin] + $x}] [expr {[$bbox yMin] + $y}]]} {
          incr on
        } else {
          lappend off [$mterm getName]
        }
      }
    }
  }
  utl::info FLW 904 [format "%s %s at (%.3f, %.3f) um: %d pin shapes on their tracks, %d off %s" \
    $name $orientation [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]] \
    $on [llength $off] [lrange $off 0 4]]
  if {[llength $off]} {
    lappend failures "$name pins off track"
  }
}

# A chip grid on the open layer, crossing both copies, lands on their supply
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

foreach name {u_left u_right} {
  set bbox [[$block findInst $name] getBBox]
  set landed {}
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire xMin] >= [$bbox xMin] && [$wire xMax] <= [$bbox xMax]
            && [$wire yMin] >= [$bbox yMin] && [$wire yMax] <= [$bbox yMax]} {
          incr vias
        }
      }
    }
    lappend landed "$net_name $vias"
    if {$vias == 0} {
      lappend failures "$name $net_name has no via from $grid_layer"
    }
  }
  utl::info FLW 905 "$name: vias from the chip grid on $grid_layer to [$pin_layer getName]: [join $landed {, }]"
}

if {[llength $failures]} {
  utl::error FLW 906 "Two copies of the abstract: [join $failures {; }]"
}
