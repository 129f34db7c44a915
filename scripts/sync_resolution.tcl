# Resolution time of every synchronizer in one mode and corner of a sign-off's layout,
# for scripts/sync_resolution.py

source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]
set inputs [signoff_session_inputs $::env(SYNC_SIGNOFF) $::env(SYNC_MODE) $::env(SYNC_CORNER)]
signoff_session_load $inputs
set out [open $::env(SYNC_OUT) w]
proc row {args} {
  puts $::out [join $args \t]
  flush $::out
}
row input odb [dict get $inputs odb] spef [dict get $inputs spef] sdc {*}[dict get $inputs sdc]

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

set path_limit 10000000

# The kit's scan flops mark no test pins in their Liberty, so the scan inputs
# are known by name. Their setup checks stay in the timer although scan_en
# holds them unused in this mode.
set scan_pins {SI SE}

proc scan_pin {pin} {
  expr {![$pin is_top_level_port] && [get_property $pin lib_pin_name] in $::scan_pins}
}

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "-" : [get_full_name $clock]}
}

proc register_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  regsub {\$.*$} [get_full_name [get_cells -of_objects $pin]] {} name
  return $name
}

set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
}

proc register_input {pin} {
  expr {![$pin is_top_level_port] && ![scan_pin $pin]
        && [dict exists $::registers [get_full_name [get_cells -of_objects $pin]]]}
}

# crossing endpoints
# Every register input that a path from another clock reaches, and every one
# that a path from an input port launched by no clock reaches. The capture
# clock is kept with each.
set crossing [dict create]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    foreach end [sta::find_timing_paths -from $launch -to $capture -path_delay max -group_path_count $path_limit \
                   -endpoint_path_count 1] {
      if {[register_input [$end pin]]} {
        dict set crossing [get_full_name [$end pin]] [clock_name [$end target_clk]]
      }
    }
  }
}
set asynchronous {}
foreach port [all_inputs -no_clocks] {
  foreach end [sta::find_timing_paths -from $port -path_delay max -group_path_count $path_limit -endpoint_path_count 1] {
    set capture [clock_name [$end target_clk]]
    if {[clock_name [sta::get_property $end startpoint_clock]] eq "-" && $capture ne "-"
        && [register_input [$end pin]]} {
      dict set crossing [get_full_name [$end pin]] $capture
      lappend asynchronous [get_full_name $port]
    }
  }
}
set asynchronous [lsort -unique $asynchronous]
row crossing_inputs [dict size $crossing]
row asynchronous_ports {*}$asynchronous

# The start points in the fan-in of a register input that are not on its
# capture clock: registers of another clock and asynchronous ports.
proc foreign_sources {pin capture} {
  set found {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
    if {[$start is_top_level_port]} {
      if {[get_full_name $start] in $::asynchronous} {
        lappend found $start
      }
      continue
    }
    set clocks [lmap clock [get_property $start clocks] { get_full_name $clock }]
    if {[llength $clocks] && $capture ni $clocks} {
      lappend found $start
    }
  }
  return $found
}

# first and second stages
# A first stage takes exactly one signal from outside its clock domain, and
# its output reaches the data input of exactly one register, on the same
# clock, apart from the scan chain. Registers of the held address, data and
# answer take several such signals or feed several registers, so they drop out.
set first_stages [dict create]
foreach name [lsort [dict keys $crossing]] {
  set pin [get_pins $name]
  set capture [dict get $crossing $name]
  set sources [foreign_sources $pin $capture]
  if {[llength $sources] != 1} {
    continue
  }
  # Path ends live only until the timer searches again, which a clock
  # property of a pin also does, so only names are kept.
  set loads {}
  foreach end [sta::find_timing_paths -from [get_cells -of_objects $pin] -path_delay max \
                 -group_path_count $path_limit -endpoint_path_count 1] {
    if {![scan_pin [$end pin]]} {
      lappend loads [list [$end pin] [clock_name [$end target_clk]]]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  lassign [lindex $loads 0] load load_clock
  if {![register_input $load] || $load_clock ne $capture} {
    continue
  }
  set source [lindex $sources 0]
  set source_clock -
  if {![$source is_top_level_port]} {
    set source_clock [get_full_name [lindex [get_property $source clocks] 0]]
  }
  dict set first_stages [get_full_name [get_cells -of_objects $pin]] \
    [list [get_full_name $load] $capture [register_name $source] $source_clock]
}
row first_stages [dict size $first_stages]

# third stages
# Spare flops keep their names when an ECO makes them third stages, so the
# third flop is found by its connections: a register on the capture clock
# whose D the second stage reaches through gates alone, and whose D cone
# holds the second stage and otherwise only the synchronizer's reset. The
# reset is what the second stage's own D cone holds besides the first stage.
# SI pins are left out, so the next flop on the scan chain does not count.
proc register_sources {pin} {
  set found {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
    if {[$start is_top_level_port]} {
      lappend found [get_full_name $start]
    } else {
      lappend found [get_full_name [get_cells -of_objects $start]]
    }
  }
  lsort -unique $found
}

proc on_clock {cell capture} {
  expr {$capture in [lmap clock [get_property [dict get $::registers $cell] clocks] { get_full_name $clock }]}
}

set third_stages [dict create]
dict for {first stage} $first_stages {
  lassign $stage second capture
  set second_cell [get_full_name [get_cells -of_objects [get_pins $second]]]
  set reset [lsearch -all -inline -exact -not [register_sources [get_pins $second]] $first]
  set reached {}
  set thirds {}
  set outputs [get_pins -of_objects [get_cells $second_cell] -filter "direction==output"]
  foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
    if {[$end is_top_level_port] || [get_property $end lib_pin_name] ne "D"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $end]]
    if {$cell eq $second_cell || ![dict exists $registers $cell] || ![on_clock $cell $capture]} {
      continue
    }
    lappend reached $cell
    set sources [register_sources $end]
    set others {}
    foreach source $sources {
      if {$source ne $second_cell && $source ni $reset} {
        lappend others $source
      }
    }
    if {$second_cell in $sources && ![llength $others]} {
      lappend thirds [list $cell [get_full_name $end]]
    }
  }
  row third_search $first $second_cell [join $reset ,] [llength $reached] [join [lrange [lsort $reached] 0 2] ,]
  foreach third $thirds {
    row third_candidate $first [lindex $third 0]
  }
  if {[llength $thirds] == 1} {
    dict set third_stages $first [list $second_cell [lindex $thirds 0 1]]
  }

  # the flop that the RTL names as the third stage, for a check of the search
  regsub {\.stage1(\$.*)?$} $first {} base
  foreach cell [dict keys $registers] {
    if {[regsub {\$.*$} $cell {}] eq "$base.$::env(SYNC_THIRD_STAGE)"} {
      row named_third $first $cell
    }
  }
}
row third_stages [dict size $third_stages]
foreach clock [all_clocks] {
  row clock [get_full_name $clock] [format %.2f [get_property $clock period]]
}

# The stage-to-stage path as the sign-off times it: propagated clocks with
# their reconvergence credit, the 5% derates and the setup uncertainty.
proc stage_path {first second} {
  lindex [sta::find_timing_paths -from [get_cells $first] -to [get_pins $second] -path_delay max] 0
}

set report $::env(SYNC_REPORT)
file delete $report
dict for {first stage} $first_stages {
  lassign $stage second capture source source_clock
  # every register of the block takes the rising edge
  set launch [get_property [dict get $registers $first] arrival_max_rise]
  set end [stage_path $first $second]
  if {$end eq ""} {
    error "no path from $first to $second"
  }
  row sync $first [get_full_name [get_cells -of_objects [get_pins $second]]] $capture $source $source_clock \
    [format %.2f $launch] [ps [[[$end path] start_path] arrival]] [ps [$end data_arrival_time]] \
    [ps [$end target_clk_delay]] [ps [$end margin]] [ps [$end data_required_time]] [ps [$end slack]]
  report_checks -from [get_cells $first] -to [get_pins $second] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 >> $report
}
dict for {first stage} $third_stages {
  lassign $stage second third
  set launch [get_property [dict get $registers $second] arrival_max_rise]
  set end [stage_path $second $third]
  if {$end eq ""} {
    error "no path from $second to $third"
  }
  row third $first $second [get_full_name [get_cells -of_objects [get_pins $third]]] \
    [format %.2f $launch] [ps [[[$end path] start_path] arrival]] [ps [$end data_arrival_time]] \
    [ps [$end target_clk_delay]] [ps [$end margin]] [ps [$end data_required_time]] [ps [$end slack]]
  report_checks -from [get_cells $second] -to [get_pins $third] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 >> $report
}

# loads of the first stages
# Every register named stage1 of a synchronizer is taken, as well as those
# found above, so that a first stage that drops out of the search is still
# seen. Its output net is followed through buffers and inverters, and
# through the kit's combinational cells for at most a few levels, to the
# pins of registers, latches, clock gates, macros and ports where it ends.
# Capacitances in fF, arrivals in ps.
set pass_through {^(BUF|HB|INV|CKINV|CKBUF)}
set logic_depth 4

set first_loads [dict create]

proc load_row {first pin master via} {
  row first_load $first $pin $master [join $via ,]
  dict lappend ::first_loads $first [list $pin $via]
}

proc fanout_ends {net first via depth} {
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      load_row $first [get_full_name $port] port $via
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_load]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    set buffer [regexp $::pass_through $master]
    set logic [expr {!$buffer && [regexp {_ASAP7_} $master] && ![regexp {^(DFF|DHL|DLL|SDF|ICG)} $master]}]
    if {[dict exists $::registers $cell_name] || ![llength $outputs] || !($buffer || $logic)
        || (!$buffer && $depth >= $::logic_depth)} {
      load_row $first [get_full_name $pin] $master $via
      continue
    }
    set step [expr {$buffer ? "$cell_name" : "$cell_name:logic"}]
    foreach output $outputs {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        fanout_ends $next $first [concat $via [list $step]] [expr {$buffer ? $depth : $depth + 1}]
      }
    }
  }
}

set named_firsts [dict create]
foreach cell [dict keys $registers] {
  if {[regexp {^(.*)stage1(\[[0-9]+\])?(\$.*)?$} $cell -> prefix index] && [regexp {(^|\.)$} $prefix]} {
    dict set named_firsts $cell "${prefix}stage2$index"
  }
}
foreach first [dict keys $first_stages] {
  if {![dict exists $named_firsts $first]} {
    dict set named_firsts $first ""
  }
}
set scene [sta::cmd_scene]
dict for {first second_name} $named_firsts {
  set second -
  foreach cell [dict keys $registers] {
    if {[regsub {\$.*$} $cell {}] eq $second_name} {
      set second $cell
    }
  }
  set found -
  if {[dict exists $first_stages $first]} {
    set found [get_full_name [get_cells -of_objects [get_pins [lindex [dict get $first_stages $first] 0]]]]
  }
  set clock_pin [dict get $registers $first]
  set cell [get_cells -of_objects $clock_pin]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  if {[llength $outputs] != 1} {
    error "$first has [llength $outputs] outputs"
  }
  set output [lindex $outputs 0]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    error "the output of $first is not connected"
  }
  set arrival [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
  row first_stage $first $second $found [get_full_name $output] [get_full_name $net] \
    [format %.3f [expr {[$net pin_capacitance $scene max] * 1e15}]] \
    [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
    [format %.3f [expr {[$net capacitance $scene max] * 1e15}]] \
    [format %.2f [get_property $clock_pin arrival_max_rise]] [format %.2f $arrival]
  fanout_ends $net $first {} 0
}

# cost of the first-stage loads
# Each load but the second stage's D is cut from the first stage's output net
# in the parasitics, together with the wire that leads to it alone, and the
# stage1 to stage2 path is timed again. The rise in its slack is the load's
# cost in t_r. A load behind a cell that also leads to the D is not cut. The
# net's extracted parasitics are read back after each cut.
proc words {line} {
  regexp -all -inline {\S+} $line
}

proc spef_name {token map} {
  expr {[dict exists $map $token] ? [dict get $map $token] : [string map {\\ {}} $token]}
}

# the bytes before the first net, the name map and the lines of each net named
proc spef_read {spef names} {
  set file [open $spef]
  set map [dict create]
  set nets [dict create]
  set header 0
  set delimiter :
  set section ""
  set net ""
  while {1} {
    if {$section ne "nets"} {
      set offset [tell $file]
    }
    if {[gets $file line] < 0} {
      break
    }
    if {$net ne ""} {
      dict lappend nets $net $line
      if {[string trim $line] eq "*END"} {
        set net ""
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      if {$section ne "nets"} {
        set header $offset
        set section nets
      }
      set name [spef_name [lindex [words $line] 1] $map]
      if {$name in $names} {
        set net $name
        dict set nets $net [list $line]
      }
      continue
    }
    if {$section eq "nets"} {
      continue
    }
    if {[regexp {^\*[A-Z_]+} $line keyword]} {
      set section $keyword
      if {$keyword eq "*DELIMITER"} {
        set delimiter [lindex $line 1]
      }
    } elseif {$section eq "*NAME_MAP" && [regexp {^(\*[0-9]+) (.*)$} $line -> token name]} {
      dict set map $token [string map {\\ {}} $name]
    }
  }
  close $file
  list $header $map $delimiter $nets
}

proc spef_node_name {node map delimiter} {
  set split [string last $delimiter $node]
  if {$split < 0} {
    return [spef_name $node $map]
  }
  return "[spef_name [string range $node 0 [expr {$split - 1}]] $map]/[string range $node [expr {$split + 1}] end]"
}

# The net's lines without the pin cut and without the nodes and resistors
# that lead to it alone. Nodes that no resistor reaches from the driver stay.
proc spef_cut {lines cut map delimiter} {
  set token [lindex [words [lindex $lines 0]] 1]
  set connections {}
  set caps {}
  set resistors {}
  set section ""
  foreach line [lrange $lines 1 end] {
    set fields [words $line]
    if {[lindex $fields 0] in {*CONN *CAP *RES *END}} {
      set section [lindex $fields 0]
    } elseif {$section eq "*CONN" && [llength $fields] >= 3} {
      lappend connections $fields
    } elseif {$section eq "*CAP" && [llength $fields] >= 3} {
      lappend caps [lrange $fields 1 end]
    } elseif {$section eq "*RES" && [llength $fields] == 4} {
      lappend resistors [lrange $fields 1 end]
    }
  }

  # the net's own nodes, the pin cut and the driver
  set own [dict create]
  set cut_node ""
  set driver ""
  set pins {}
  foreach connection $connections {
    lassign $connection kind node direction
    dict set own $node 1
    if {[spef_node_name $node $map $delimiter] eq $cut} {
      set cut_node $node
    } elseif {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
      set driver $node
    } else {
      lappend pins $node
    }
  }
  if {$cut_node eq "" || $driver eq ""} {
    error "no pin $cut or no driver in the parasitics of [lindex $lines 0]"
  }
  foreach resistor $resistors {
    dict set own [lindex $resistor 0] 1
    dict set own [lindex $resistor 1] 1
  }
  foreach cap $caps {
    foreach node [lrange $cap 0 end-1] {
      if {[llength $cap] == 2 || [string first $token$delimiter $node] == 0} {
        dict set own $node 1
      }
    }
  }

  # resistor tree from the driver, and the nodes on the way to each other pin
  set next [dict create]
  foreach resistor $resistors {
    lassign $resistor from to
    dict lappend next $from $to
    dict lappend next $to $from
  }
  set parent [dict create $driver ""]
  set stack [list $driver]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $next $node]} {
      foreach to [dict get $next $node] {
        if {![dict exists $parent $to]} {
          dict set parent $to $node
          lappend stack $to
        }
      }
    }
  }
  set kept [dict create]
  foreach pin [concat [list $driver] $pins] {
    for {set node $pin} {$node ne "" && ![dict exists $kept $node]} {set node [dict get $parent $node]} {
      dict set kept $node 1
      if {![dict exists $parent $node]} {
        break
      }
    }
  }
  foreach node [dict keys $own] {
    if {![dict exists $parent $node] && $node ne $cut_node} {
      dict set kept $node 1
    }
  }

  set total 0.0
  set cap_lines {}
  foreach cap $caps {
    set keep 1
    foreach node [lrange $cap 0 end-1] {
      if {[dict exists $own $node] && ![dict exists $kept $node]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend cap_lines "[expr {[llength $cap_lines] + 1}] [join $cap]"
      set total [expr {$total + [lindex $cap end]}]
    }
  }
  set resistor_lines {}
  foreach resistor $resistors {
    if {[dict exists $kept [lindex $resistor 0]] && [dict exists $kept [lindex $resistor 1]]} {
      lappend resistor_lines "[expr {[llength $resistor_lines] + 1}] [join $resistor]"
    }
  }
  set out [list "*D_NET $token $total" *CONN]
  foreach connection $connections {
    if {[lindex $connection 1] ne $cut_node} {
      lappend out [join $connection]
    }
  }
  concat $out [list *CAP] $cap_lines [list *RES] $resistor_lines [list *END]
}

proc spef_apply {spef header lines file} {
  set in [open $spef]
  set out [open $file w]
  fcopy $in $out -size $header
  close $in
  puts $out [join $lines \n]
  close $out
  read_spef $file
}

if {[info exists ::env(SYNC_LOAD_COSTS)] && $::env(SYNC_LOAD_COSTS)} {
  set cuts {}
  dict for {first loads} $first_loads {
    if {![dict exists $first_stages $first]} {
      continue
    }
    set data_pin [lindex [dict get $first_stages $first] 0]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $first] -filter "direction==output"]]
    set data_start ""
    foreach load $loads {
      lassign $load pin via
      if {$pin eq $data_pin} {
        set data_start [lindex [split [lindex $via 0] :] 0]
      }
    }
    foreach load $loads {
      lassign $load pin via
      set start [lindex [split [lindex $via 0] :] 0]
      if {$pin eq $data_pin} {
        continue
      } elseif {$start eq ""} {
        lappend cuts [list $first $pin [get_full_name $net] $pin]
      } elseif {$start eq $data_start} {
        row load_cost $first $pin - "behind $start, which also leads to the second stage's D"
      } else {
        foreach net_pin [get_pins -of_objects $net] {
          if {[$net_pin is_load] && [get_full_name [get_cells -of_objects $net_pin]] eq $start} {
            lappend cuts [list $first $pin [get_full_name $net] [get_full_name $net_pin]]
            break
          }
        }
      }
    }
  }
  if {[llength $cuts]} {
    set spef [dict get $inputs spef]
    if {[llength $spef] != 1} {
      error "the load costs need one parasitics file, and the session names [llength $spef]"
    }
    set spef [lindex $spef 0]
    lassign [spef_read $spef [lsort -unique [lmap cut $cuts { lindex $cut 2 }]]] header map delimiter nets
    set cut_spef [file join [file dirname $::env(SYNC_OUT)] [file rootname [file tail $::env(SYNC_OUT)]]_cut.spef]

    # Reading parasitics times the whole block again, so each round cuts one
    # load from every first stage that has one left.
    set before [dict create]
    dict for {first stage} $first_stages {
      dict set before $first [[stage_path $first [lindex $stage 0]] slack]
    }
    while {[llength $cuts]} {
      set round {}
      set later {}
      foreach cut $cuts {
        if {[lsearch -exact -index 2 $round [lindex $cut 2]] < 0} {
          lappend round $cut
        } else {
          lappend later $cut
        }
      }
      set lines {}
      foreach cut $round {
        lassign $cut first pin net cut_pin
        if {![dict exists $nets $net]} {
          error "$spef has no parasitics for $net"
        }
        lappend lines {*}[spef_cut [dict get $nets $net] $cut_pin $map $delimiter]
      }
      spef_apply $spef $header $lines $cut_spef
      foreach cut $round {
        lassign $cut first pin net cut_pin
        set after [[stage_path $first [lindex [dict get $first_stages $first] 0]] slack]
        row load_cost $first $pin [ps [expr {$after - [dict get $before $first]}]] $cut_pin
      }
      set lines {}
      foreach cut $round {
        lappend lines {*}[dict get $nets [lindex $cut 2]]
      }
      spef_apply $spef $header $lines $cut_spef
      set cuts $later
    }
    file delete $cut_spef
    dict for {first stage} $first_stages {
      set restored [[stage_path $first [lindex $stage 0]] slack]
      if {abs($restored - [dict get $before $first]) > 1e-15} {
        error "the slack of $first is [ps $restored] after its net was read back, [ps [dict get $before $first]] before"
      }
    }
  }
}

# The same paths without the setup uncertainty, and then also without the
# derates. The first difference is the uncertainty itself.
# Each row names the launching stage of its path.
set_clock_uncertainty -setup 0 [all_clocks]
dict for {first stage} $first_stages {
  row without uncertainty $first [ps [[stage_path $first [lindex $stage 0]] slack]]
}
dict for {first stage} $third_stages {
  lassign $stage second third
  row without uncertainty $second [ps [[stage_path $second $third] slack]]
}
unset_timing_derate
dict for {first stage} $first_stages {
  row without uncertainty_and_derate $first [ps [[stage_path $first [lindex $stage 0]] slack]]
}
dict for {first stage} $third_stages {
  lassign $stage second third
  row without uncertainty_and_derate $second [ps [[stage_path $second $third] slack]]
}

row done
close $out
