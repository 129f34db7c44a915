# Skew, insertion delay and clock-pin slew of clk and pclk at every corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set limit $::env(CLOCK_SLEW_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set judged [expr {[info exists ::env(CLOCK_SLEW_CORNERS)] ? $::env(CLOCK_SLEW_CORNERS) : "slow typical fast"}]
set clocks {clk pclk}

# corners
define_corners slow typical fast
foreach {corner files} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] {
  foreach file [concat $files $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires of a routed design, placement estimates before routing
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty CLOCK_SPEF]} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics: $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}

# Pins of the tree: every input on a clock net from the port down through
# buffers, inverters and clock gates, to the registers and SRAMs
proc tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    lappend pins "[$inst getName]/$pin_name"
    set output ""
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set pins [concat $pins [tree_pins [$output getNet]]]
    }
  }
  return $pins
}

proc pin_slew {pin corner} {
  with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
  set worst 0.0
  foreach {- value} [regexp -all -inline {:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Skew and insertion delay
# report_clock_latency gives the earliest and latest arrival at the register
# clock pins, derates included, and their difference.
set rows {}
foreach clock $clocks {
  foreach corner {slow typical fast} {
    with_output_to_variable text {report_clock_latency -clock $clock -corner $corner}
    puts $text
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
      utl::error FLW 803 "No latency and skew of $clock at $corner in the report."
    }
    lappend rows [list $clock $corner $early $late $skew]
  }
}
foreach clock $clocks {
  foreach corner {slow typical fast} {
    report_clock_skew -clock $clock -corner $corner
  }
}

# Clock-pin slew at every pin of the tree
set failures 0
set slews {}
foreach clock $clocks {
  set pins [tree_pins [[$block findBTerm $clock] getNet]]
  foreach corner {slow typical fast} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name $pins {
      set pin [get_pins $name]
      set slew [pin_slew $pin $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit && $corner in $judged} {
        incr over
        if {$over <= 10} {
          puts [format "FAIL slew %s %s %s: %.2f ps over %.1f ps" $clock $corner $name $slew $limit]
        }
      }
    }
    incr failures $over
    lappend slews [list $clock $corner [llength $pins] $worst $worst_pin $over]
  }
}

# Skew and insertion delay against their budgets, at every corner
puts ""
puts [format "%-5s %-8s %9s %9s %9s" clock corner "early ps" "late ps" "skew ps"]
foreach row $rows {
  puts [format "%-5s %-8s %9.1f %9.1f %9.1f" {*}$row]
}
foreach row $rows {
  lassign $row clock corner early late skew
  if {$skew > $skew_limit} {
    puts [format "FAIL skew %s %s: %.1f ps over %.1f ps" $clock $corner $skew $skew_limit]
    incr failures
  }
  if {$late > $insertion_limit} {
    puts [format "FAIL insertion delay %s %s: %.1f ps over %.1f ps" $clock $corner $late $insertion_limit]
    incr failures
  }
}
puts "skew limit $skew_limit ps, insertion delay limit $insertion_limit ps at every corner"
puts ""
puts [format "%-5s %-8s %6s %10s %5s  %s" clock corner pins "slew ps" over "worst pin"]
foreach row $slews {
  lassign $row clock corner count worst pin over
  puts [format "%-5s %-8s %6d %10.1f %5d  %s" $clock $corner $count $worst $over $pin]
}
puts "limit $limit ps at [join $judged {, }]"

if {$failures > 0} {
  utl::error FLW 801 "$failures clock figures over their limits."
}
utl::info FLW 802 "Skew, insertion delay and clock-pin slew are within their limits."
