# Hold buffers by kind of path, and the clock arrival difference between
# scan chain neighbours at the fast corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach file [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty HOLD_SPEF]} {
  read_spef $::env(HOLD_SPEF)
  puts "parasitics: $::env(HOLD_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks behind a buffer, through further buffers and inverters
proc sinks_of {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_buffer $load]} {
      set found [concat $found [sinks_of $load]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Hold buffers by kind
# The repair names its hold buffers hold<n>. A buffer counts as scan when
# a scan input lies behind it, as SRAM when an SRAM pin does, and as
# functional otherwise.
array set kind_count {scan 0 sram 0 functional 0}
set functional_units [dict create]
array set kind_area {scan 0 sram 0 functional 0}
set hold_total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set kind functional
  foreach iterm [sinks_of $inst] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      set kind sram
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      set kind scan
      break
    }
  }
  incr kind_count($kind)
  if {$kind eq "functional"} {
    set sink [lindex [sinks_of $inst] 0]
    if {$sink ne ""} {
      set unit [lindex [split [[$sink getInst] getName] .] 0]
      if {![string match u_* $unit]} {
        set unit top
      }
      dict incr functional_units "$unit [[$sink getMTerm] getName]"
    }
  }
  set master [$inst getMaster]
  set kind_area($kind) [expr {$kind_area($kind) + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  incr hold_total
}

# Chain neighbours
# Each scan input is traced back through buffers to the QN of the flop
# before it. The difference is the capture flop's clock arrival less the
# launch flop's, both late, which is the skew that the data path must make
# up; the derates on the branches below their common point come on top.
set pairs {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set launch ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    if {[is_buffer $driver_inst]} {
      incr buffers
      set net [[$driver_inst findITerm A] getNet]
      continue
    }
    if {[string match SDF* [[$driver_inst getMaster] getName]]} {
      set launch $driver_inst
    }
    break
  }
  if {$launch eq ""} {
    continue
  }
  set capture_clock [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set launch_clock [get_property [get_pins [$launch getName]/CLK] arrival_max_rise]
  lassign [centre $inst] x1 y1
  lassign [centre $launch] x0 y0
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($microns)}]
  set same_leaf [expr {[[$inst findITerm CLK] getNet] eq [[$launch findITerm CLK] getNet]}]
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  lappend pairs [list [expr {$capture_clock - $launch_clock}] $distance $buffers $same_leaf $slack]
}

proc bucket_table {pairs index edges label} {
  puts [format "%-16s %7s %9s %9s %10s %13s" $label pairs "buffers" "per pair" "same leaf" "their buffers"]
  set low ""
  foreach high [concat $edges [list ""]] {
    set count 0
    set buffers 0
    set same 0
    set same_buffers 0
    foreach pair $pairs {
      set value [lindex $pair $index]
      if {($low eq "" || $value >= $low) && ($high eq "" || $value < $high)} {
        incr count
        incr buffers [lindex $pair 2]
        if {[lindex $pair 3]} {
          incr same
          incr same_buffers [lindex $pair 2]
        }
      }
    }
    set name [expr {$low eq "" ? "< $high" : ($high eq "" ? ">= $low" : "$low to $high")}]
    puts [format "%-16s %7d %9d %9.2f %10d %13d" $name $count $buffers \
      [expr {$count > 0 ? double($buffers) / $count : 0.0}] $same $same_buffers]
    set low $high
  }
}

puts ""
puts "hold buffers: $hold_total"
puts [format "%-12s %8s %10s" kind buffers "area um2"]
foreach kind {scan sram functional} {
  puts [format "%-12s %8d %10.1f" $kind $kind_count($kind) $kind_area($kind)]
}

puts ""
puts "functional hold buffers by unit and pin of their first sink"
set listed 0
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $functional_units] {
  if {[incr listed] > 15} {
    break
  }
  puts [format "  %-36s %6d" $key $count]
}

set buffered 0
set same_leaf 0
foreach pair $pairs {
  if {[lindex $pair 2] > 0} {
    incr buffered
  }
  incr same_leaf [lindex $pair 3]
}
puts ""
puts "chain neighbours: [llength $pairs], on the same clock leaf net: $same_leaf, with buffers between: $buffered"
puts ""
puts "by clock arrival difference, capture less launch (ps), fast corner"
bucket_table $pairs 0 {-20 -10 0 5 10 15 20 30 40} "difference ps"
puts ""
puts "by distance between neighbours (um)"
bucket_table $pairs 1 {5 10 20 40 80} "distance um"
set worst [lindex [lsort -real -index 4 $pairs] 0]
puts ""
puts [format "worst scan input hold slack %.1f ps" [lindex $worst 4]]
puts "HOLD_REPORT buffers=$hold_total scan=$kind_count(scan) sram=$kind_count(sram) functional=$kind_count(functional)"
