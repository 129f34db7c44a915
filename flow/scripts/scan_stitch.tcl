# Scan chains by location: eight on clk, one on pclk

set block [ord::get_db_block]
set db [ord::get_db]

# The port that clocks a net, through clock gates, buffers and inverters
proc clock_source {net} {
  global clock_of_net
  set name [$net getName]
  if {[info exists clock_of_net($name)]} {
    return $clock_of_net($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[string match ICG* $master_name]} {
        set source [clock_source [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set source [clock_source [[$driver findITerm A] getNet]]
      }
    }
  }
  set clock_of_net($name) $source
  return $source
}

# Nets left without a load lose their drivers, back to the tie cells.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_so]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock port
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    utl::error FLW 621 "[$inst getName] is clocked from '$clock', which has no chain."
  }
  lappend flops($clock) $inst
}

# Order. Each clock's flops are cut into horizontal bands of equal count, one
# to a chain, and a chain snakes through its band in an even number of strips
# of about 5 um, so that it starts and ends on the left, where its ports are.
set chains {}
foreach {clock count} {clk 8 pclk 1} {
  set by_height {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    lappend by_height [list $y $x $inst]
  }
  set by_height [lsort -real -index 0 $by_height]
  set total [llength $by_height]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $by_height [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set height [expr {([lindex $band end 0] - [lindex $band 0 0]) / double([$block getDbUnitsPerMicron])}]
    set strips [expr {max(2, 2 * round($height / 10.0))}]
    set size [llength $band]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set piece [lrange $band [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
      if {$strip % 2 == 0} {
        set piece [lsort -real -index 1 $piece]
      } else {
        set piece [lsort -real -decreasing -index 1 $piece]
      }
      foreach item $piece {
        lappend order [lindex $item 2]
      }
    }
    lappend chains $order
  }
}

# A chain must not end on the first stage of a synchronizer (the register
# stage1 of the synchronizer wrappers), whose output may be metastable. The
# nearest flop before it that is no first stage moves to the end.
set index 0
foreach order $chains {
  set position [expr {[llength $order] - 1}]
  while {[regexp {(^|\.)stage1(\$|\[|$)} [[lindex $order $position] getName]]} {
    incr position -1
  }
  set last [lindex $order $position]
  lset chains $index [concat [lreplace $order $position $position] [list $last]]
  incr index
}

# Stitch scan_in[k], the flops in order, scan_out[k]. scan_out is tied low in
# the netlist, so that tie goes, and a buffer beside the last flop drives the
# port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_chain_${index}_in]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $tied
  }
  set port_net [odb::dbNet_create $block scan_chain_${index}_out]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master scan_chain_${index}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  utl::info FLW 622 "Chain $index: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]."
  incr index
}

global_connect
