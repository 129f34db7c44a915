# Clock trees of clk and pclk, with the SRAMs hung on the register tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock wires are estimated on M5, where most of the tree runs. The
# platform's figure for all wires (51 ohm/um against 19 on M5) builds a tree
# far stronger and later than it needs to be.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the nine SRAMs a macro tree of their own,
# balanced apart from the registers, which clocked them well before their
# flops. Each SRAM gets a buffer of its own beside its clock pin instead,
# which the builder balances as a sink of the register tree, as it does a
# clock gate, so the SRAM is clocked with the flops plus one buffer delay.
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set sram_buffers {}
set index 0
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net

  # on the pin edge of the SRAM, which faces its channel
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [$box xMax]
  } else {
    set x [expr {[$box xMin] - [$sram_buffer getWidth]}]
  }
  $buffer setLocation $x [expr {min([$pin_box yMin], [$box yMax] - [$sram_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [$buffer getName]
  incr index
}
global_connect
utl::info FLW 701 "[llength $sram_buffers] SRAM clock pins behind a buffer of their own."

# Clock gates
# Each gate stands at the centre of the flops it drives, so that the branch
# below it is short and the tree above reaches it like any other sink. A gate
# whose flops spread wider than a leaf cluster would still get a small tree
# of its own behind it.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location_of $iterm] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x_sum / $count - $width / 2}] [expr {$y_sum / $count - $height / 2}]
  incr gates
}
utl::info FLW 702 "$gates clock gates moved to the centre of their flops."

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Trees
# LVT buffers only. The clock-path slew limit holds at the slow corner, which
# keeps every pin of the tree well under the typical corner's 60 ps. This
# limit is for the tree alone and is not part of the sign-off constraints.
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition $::env(CTS_MAX_SLEW) -clock_path [all_clocks]
proc build_trees {} {
  clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L
}
build_trees

# Clock gates by load
# A gate drives the branch of the tree below it, and an ICGx1 gave the
# buffers there up to 70 ps of slew at the slow corner. Each gate whose output
# edge is slower than the aim goes up a size until it meets it, or reaches
# ICGx5. The larger gates load the tree above them more, so the trees are
# built again around them.
estimate_parasitics -placement
set gate_slew_aim [expr {0.8 * $::env(CTS_MAX_SLEW)}]
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    if {$size >= 5 || [get_property [get_pins [$inst getName]/GCLK] slew_max] <= $gate_slew_aim} {
      continue
    }
    $inst swapMaster [$db findMaster ICGx[expr {$size + 1}]_ASAP7_75t_$flavour]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  incr upsized $changed
  estimate_parasitics -placement
}
utl::info FLW 703 "$upsized steps up in size of clock gates."
build_trees

detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

source_step_tcl POST CTS

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
