# L-shaped outline, notch keep-out, macros and pins of wrp

# scan flops first, so that the outline counts them
source [file join [file dirname [info script]] scan_replace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps come later, one at each row end and one every 25 um along the row in
# alternate rows, which is about 0.4% of the core.
set tap_share 0.004

# Outline: a square core of side C minus its upper-right quarter, inside a die
# that is 2.16 um larger on every side, so the L core has C^2 - (C/2 + m)^2.
# C is rounded up to a multiple of 2.16 um, so utilization never ends above
# the target, and the multiple keeps the inner corner, rows, sites and the
# M4 and M5 tracks in step and leaves the top macros 0.24 um from the edge.
# CORE_SIDE in the flow settings, once set, fixes C.
set utilization 0.54
set margin 2.16
set needed [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set exact_side [expr {($margin + sqrt($margin * $margin + 3 * ($margin * $margin + $needed))) / 1.5}]
set side [expr {2.16 * ceil($exact_side / 2.16 - 1e-9)}]
if {[env_var_exists_and_non_empty CORE_SIDE]} {
  set side $::env(CORE_SIDE)
}
set die [expr {$side + 2 * $margin}]
set half [expr {$die / 2}]
set inner [expr {$half - $margin}]
set core_area [expr {$side * $side - ($side / 2 + $margin) ** 2}]
utl::info FLW 611 [format "Cells %.1f um2 with scan flops, macros %.1f um2, core side %.2f um (%.2f exact), die %.2f um, L core %.1f um2, %.1f%% without taps." \
  $cell_area $macro_area $side $exact_side $die $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set top [expr {$margin + $side}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die 0 $die $half $half $half $half $die 0 $die] \
  -core_area [list $margin $margin $top $margin $top $inner $inner $inner $inner $top $margin $top]

# tracks for the new die
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# The notch belongs to the neighbour: no rows there, and no cell, wire or strap.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $inner * $dbu && [$box yMax] > $inner * $dbu} {
    utl::error FLW 612 "Row [$row getName] reaches into the notch."
  }
}

# The polygon die brings a placement blockage, and a routing obstruction on
# every layer, that cover the notch from its edge. We keep them, so that the
# router holds every wire a spacing from the edge, as sign-off does. The pixel
# pins end on the edge: the router's report marks each of them (end of line),
# and sign-off, which reads the same obstructions, does not. Obstructions set
# 0.1 um inside the notch let wires run along the edge (run 009).
set notch [list [expr {round($half * $dbu)}] [expr {round($half * $dbu)}] \
  [expr {round($die * $dbu)}] [expr {round($die * $dbu)}]]
proc covers_notch {box notch} {
  lassign $notch x1 y1 x2 y2
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers_notch [$blockage getBBox] $notch]} {
    incr blocked
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_notch $box $notch]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $covered} {
    lappend missing [$layer getName]
  }
}
if {!$blocked || [llength $missing]} {
  utl::error FLW 615 "The notch lacks its placement blockage or its obstruction on: $missing."
}

# Macros
# The cache banks of a layer stand in two facing pairs. Every pin of a bank is
# on its left edge (M4), so the left bank of a pair is mirrored (MY) and both
# pin edges face the channel. A channel takes the 2 x 267 pins of its pair,
# the capture flops, the write queues, half of the layer's filter and about
# five hold buffers on each of the 2 x 138 inputs, some 800 um2 of cells, and
# the wires that leave it lengthwise: 20 um gives rows about 60% full. The
# periphery banks stand on the bottom edge under the notch with the last one
# flush right, the inset banks hang from the top edge beside the notch with
# the first one flush left, and the backs of the two pairs stand two sites
# apart, which keeps each bank's M4 supply pins clear of its neighbour's
# obstruction.
set channel 20.0
set back_gap 0.108
set bank_width 16.72
set bank_height 84.0
set vertex_height 42.0

proc place_bank {pattern x y orientation} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 613 "$pattern matches [llength $found] instances."
  }
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation
}

proc on_sites {x} {
  set step 0.054
  return [expr {$step * floor($x / $step + 1e-6)}]
}

proc on_tracks {y} {
  set step 2.16
  return [expr {$step * floor($y / $step + 1e-6)}]
}

# each bank may lose up to a site to snapping
set group_width [expr {4 * ($bank_width + 0.054) + 2 * $channel + $back_gap}]
if {$top - $group_width < $inner || $margin + $group_width > $inner} {
  utl::error FLW 614 "Four banks and two channels do not fit in a leg of the L."
}

set x [on_sites [expr {$top - $bank_width}]]
place_bank *u_periph_read.u_bank_3.u_macro $x $margin R0
set x [on_sites [expr {$x - $channel - $bank_width}]]
place_bank *u_periph_read.u_bank_2.u_macro $x $margin MY
set x [on_sites [expr {$x - $back_gap - $bank_width}]]
place_bank *u_periph_read.u_bank_1.u_macro $x $margin R0
set x [on_sites [expr {$x - $channel - $bank_width}]]
place_bank *u_periph_read.u_bank_0.u_macro $x $margin MY

set y [on_tracks [expr {$top - $bank_height}]]
set x $margin
place_bank *u_inset_read.u_bank_0.u_macro $x $y MY
set x [on_sites [expr {$x + $bank_width + $channel}]]
place_bank *u_inset_read.u_bank_1.u_macro $x $y R0
set x [on_sites [expr {$x + $bank_width + $back_gap + 0.054}]]
place_bank *u_inset_read.u_bank_2.u_macro $x $y MY
set x [on_sites [expr {$x + $bank_width + $channel}]]
place_bank *u_inset_read.u_bank_3.u_macro $x $y R0

# vertex SRAM in the middle of the lower-left quadrant
set x [on_sites [expr {($margin + $inner - $bank_width) / 2}]]
set y [on_tracks [expr {($margin + $inner - $vertex_height) / 2}]]
place_bank *u_vertex_ram.u_macro $x $y R0

# Pins
# The pixel stream sits on the notch's two inner edges next to the inner
# corner, half on each edge, every fourth track from 2 um out.
set pixel_ports {}
foreach port [get_ports pix_*] {
  lappend pixel_ports [get_name $port]
}
set pixel_ports [lsort -dictionary $pixel_ports]
set half_count [expr {([llength $pixel_ports] + 1) / 2}]
set pin_length 0.2
set index 0
foreach name $pixel_ports {
  set along [expr {$half + 2.0 + 0.192 * ($index % $half_count)}]
  if {$index < $half_count} {
    set x [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$half - $pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
  } else {
    set y [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$half - $pin_length / 2}] $y] \
      -pin_size [list $pin_length 0.024]
  }
  incr index
}

# The AXI port faces the fabric on the bottom edge of the lower-left quadrant;
# APB, clocks, resets and scan sit on its left edge.
set_io_pin_constraint -region bottom:$margin-$inner -pin_names [get_ports axi_*]
set_io_pin_constraint -region left:$margin-$inner \
  -pin_names [get_ports {apb_* clk rst_n pclk presetn scan_*}]
