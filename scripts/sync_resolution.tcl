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
# The third flop of a synchronizer sits beside its first stage under the
# name that SYNC_THIRD_STAGE gives. The reset synchronizer's second stage
# also drives the reset itself, so the third flop is found by name, and it
# must take its data from the second stage.
set third_stages [dict create]
dict for {first stage} $first_stages {
  lassign $stage second capture
  regsub {\.stage1(\$.*)?$} $first {} base
  set thirds {}
  foreach cell [dict keys $registers] {
    if {[regsub {\$.*$} $cell {}] eq "$base.$::env(SYNC_THIRD_STAGE)"} {
      lappend thirds $cell
    }
  }
  if {[llength $thirds] == 0} {
    continue
  }
  if {[llength $thirds] > 1} {
    error "several third stages for $first: $thirds"
  }
  set third [lindex $thirds 0]
  set second_cell [get_full_name [get_cells -of_objects [get_pins $second]]]
  set ends {}
  foreach end [sta::find_timing_paths -from [get_cells $second_cell] -to [get_cells $third] -path_delay max \
                 -group_path_count 10 -endpoint_path_count 1] {
    if {![scan_pin [$end pin]] && [clock_name [$end target_clk]] eq $capture} {
      lappend ends [get_full_name [$end pin]]
    }
  }
  if {[llength $ends] != 1} {
    error "$third takes no data from $second_cell on $capture"
  }
  dict set third_stages $first [list $second_cell [lindex $ends 0]]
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

proc fanout_ends {net first via depth} {
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      row first_load $first [get_full_name $port] port [join $via ,]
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
      row first_load $first [get_full_name $pin] $master [join $via ,]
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
