# Release 1.1 on release 1.0's routed block: a falloff table write above 256
# is refused. Spare cells of the register file's group are wired in, and only
# the nets that this touches are routed again, on M2 to M5.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 701 "ECO: no instance $name."
  }
  return $inst
}

proc find_pin {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 702 "ECO: no pin $inst_name/$pin_name."
  }
  return $iterm
}

proc pin_net {inst_name pin_name} {
  set net [[find_pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 703 "ECO: $inst_name/$pin_name is not connected."
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The start database must be release 1.0's: each net that the change taps
# is checked by its driver before anything is touched.
proc expect_driver {net inst_name master_pattern} {
  set driver [driver_of $net]
  if {$driver ne $inst_name || ![string match $master_pattern [[[find_inst $driver] getMaster] getName]]} {
    utl::error FLW 704 "ECO: net [$net getName] is driven by '$driver', not by $inst_name ($master_pattern)."
  }
}

# taps in the register file
set write_net [pin_net {u_regs._1595_} C]
expect_driver $write_net {u_regs._1561_} AND2*
if {[pin_net {u_regs._1680_} C] ne $write_net} {
  utl::error FLW 705 "ECO: the two table decode gates do not share the shadow write."
}
set hit_net [pin_net {u_regs._1595_} A]
expect_driver $hit_net {u_regs._1593_} AND3*
set error_flop {u_regs.cfg_error$_SDFF_PP0_}
set error_next [pin_net $error_flop D]
expect_driver $error_next {u_regs._2057_} OA331*
set run_net [pin_net {u_regs._2057_} C1]
set data_low {}
for {set bit 0} {$bit <= 8} {incr bit} {
  set flop "u_apb.hold_wdata\\\[$bit\\\]\$_DFF_P_"
  lappend data_low [pin_net $flop QN]
}

# Spares of the register file's group, in name order. Each input is taken off
# its tie net, whose dont_touch is lifted for the change and set again after.
set used {}
proc take_spare {kind} {
  global used
  for {set index 0} {1} {incr index} {
    set name spare_regs_${kind}_$index
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 706 "ECO: the regs group has no free $kind spare."
    }
    if {$name ni $used} {
      lappend used $name
      $inst setDoNotTouch 0
      return $inst
    }
  }
}

# A net that loses a pin is routed again whole. One that only gains a pin
# keeps its wire, and the router joins the new pin to it, so that nets with
# wire on the held layers (M6 and up) keep it.
set cut [dict create]
set extended [dict create]
proc move_pin {iterm net} {
  global cut extended
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set cut [$old getName] $old
  }
  $iterm connect $net
  dict set extended [$net getName] $net
}

proc gate {kind inputs output_name} {
  set inst [take_spare $kind]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 707 "ECO: [$inst getName] has [llength $pins] inputs, not [llength $inputs]."
  }
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins] \
    net $inputs {
    move_pin $iterm $net
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_falloff_$output_name]
  move_pin [$inst findITerm Y] $net
  utl::info FLW 708 "ECO: [$inst getName] ([[$inst getMaster] getName]) drives [$net getName]."
  return $net
}

global_route -start_incremental

# ok = wdata[8:0] <= 256, from the complement outputs of the held write data.
# The AO21 pins go A1, A2, B in name order.
lassign $data_low low0 low1 low2 low3 low4 low5 low6 low7 low8
set any01 [gate nand2 [list $low0 $low1] any01]
set any23 [gate nand2 [list $low2 $low3] any23]
set any45 [gate nand2 [list $low4 $low5] any45]
set any67 [gate nand2 [list $low6 $low7] any67]
set none03 [gate nor2 [list $any01 $any23] none03]
set none47 [gate nor2 [list $any45 $any67] none47]
set in_range [gate ao21 [list $none03 $none47 $low8] in_range]

# table writes open their entry's clock gate only in range
set write_held [gate nand2 [list $write_net $in_range] write_held]
set table_write [gate inv [list $write_held] table_write]
move_pin [find_pin {u_regs._1595_} C] $table_write
move_pin [find_pin {u_regs._1680_} C] $table_write

# an out-of-range table write answers with an error, outside reset
set table_miss [gate nand2 [list $hit_net $write_net] table_miss]
set over_write [gate nor2 [list $table_miss $in_range] over_write]
set error_set [gate ao21 [list $over_write $run_net $error_next] error_next]
move_pin [find_pin $error_flop D] $error_set

# route the touched nets again, below M6
foreach name [lsort [dict keys $cut]] {
  set wire [[dict get $cut $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set joined [lsort [lmap name [dict keys $extended] {expr {[dict exists $cut $name] ? [continue] : $name}}]]
utl::info FLW 709 "ECO: [llength $used] spares used; routed again: [lsort [dict keys $cut]]; joined: $joined"
set_routing_layers -signal M2-M5
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
