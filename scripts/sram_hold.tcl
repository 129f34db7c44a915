# Hold and setup of the SRAM input and read paths of one sign-off corner, with
# the clock arrivals and hold buffers behind them, as tab-separated lines

source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]

set signoff [file normalize $::env(SRAM_HOLD_SIGNOFF)]
set corner $::env(SRAM_HOLD_CORNER)
signoff_session_load [signoff_session_inputs $signoff func $corner]
set_cmd_units -time ps -distance um

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set out [open $::env(SRAM_HOLD_OUT) w]
set reports [open $::env(SRAM_HOLD_REPORTS) w]

proc emit {args} {
  puts $::out [join $args \t]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc ps {value} {
  format %.2f $value
}

# Launch clock, clock to output and hold buffers of one input path, from its
# points as plain pin names and arrivals. The buffer delay is the buffers' own
# A to Y delay, without the wires to them.
proc input_path {sram pin side slack points} {
  lassign [lindex $points 0] start start_arrival
  set arrival [lindex $points end 1]
  set required [expr {$side eq "min" ? $arrival - $slack : $arrival + $slack}]

  set buffers 0
  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    lassign $point name time
    if {[regexp {^(hold\d+)/Y$} $name -> instance] && $previous eq "$instance/A"} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + $time - $previous_time}]
    }
    set previous $name
    set previous_time $time
  }

  # port starts have no launch flop
  if {[get_ports -quiet [string map {[ \\[ ] \\]} $start]] ne ""} {
    emit input $sram $pin $side [ps $slack] [ps $required] [ps $arrival] $start - - - $buffers [ps $buffer_delay] -
    return
  }
  set start_pin [get_pins [string map {[ \\[ ] \\]} $start]]
  set launch [get_cells -of_objects $start_pin]
  set clock_pin [get_pins -of_objects $launch -filter is_register_clock]
  if {[llength $clock_pin] != 1} {
    error "[get_full_name $launch] has [llength $clock_pin] register clock pins"
  }
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  set launch_clock [expr {$side eq "min" ? $early : $late}]

  lassign [centre [[sta::sta_to_db_inst $launch] getBBox]] x0 y0
  lassign [centre [[$::block findITerm $pin] getBBox]] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::microns}]

  emit input $sram $pin $side [ps $slack] [ps $required] [ps $arrival] [get_full_name $launch] [ps $early] \
    [ps $late] [ps [expr {$start_arrival - $launch_clock}]] $buffers [ps $buffer_delay] [format %.1f $distance]
}

proc report_path {title args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 2
  puts $::reports "$title\n[sta::redirect_string_end]"
}

set srams [get_cells * -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 9} {
  error "[llength $srams] SRAMs found, 9 expected"
}

foreach sram $srams {
  set name [get_full_name $sram]

  # SRAM clock pin
  set clock_pin [get_pins -of_objects $sram -filter "direction == input && lib_pin_name == clk"]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $clock_pin]"
  }
  emit clock $name [ps $early] [ps $late]

  # input paths, the worst of each pin and side
  set inputs [get_pins -of_objects $sram -filter "direction == input && lib_pin_name != clk"]
  emit inputs $name [llength $inputs]

  # The path ends are read out into plain lists at once, since a later query
  # of the timer can free them.
  foreach side {min max} {
    array unset worst
    foreach end [sta::find_timing_paths -to $inputs -path_delay $side -group_path_count 100000 \
                   -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![info exists worst($pin)] || $slack < [lindex $worst($pin) 0]} {
        set points {}
        foreach point [get_property $end points] {
          lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
        }
        set worst($pin) [list $slack $points]
      }
    }
    set lowest ""
    foreach pin $inputs {
      set pin_name [get_full_name $pin]
      if {![info exists worst($pin_name)]} {
        emit input $name $pin_name $side none
        continue
      }
      input_path $name $pin_name $side {*}$worst($pin_name)
      if {$lowest eq "" || [lindex $worst($pin_name) 0] < [lindex $worst([get_full_name $lowest]) 0]} {
        set lowest $pin
      }
    }
    if {$lowest ne ""} {
      report_path "worst input $side $name" -to $lowest -path_delay $side
    }
  }

  # read paths, from the SRAM's clock through its data out
  foreach side {min max} {
    set end [lindex [sta::find_timing_paths -from $sram -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} {
      error "no $side read path from $name"
    }
    set fields [list [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
                  [get_full_name [get_property $end endpoint]]]
    emit read $name $side {*}$fields
    report_path "worst read $side $name" -from $sram -path_delay $side
  }

  # hold buffers in the input cone, back to the launching registers
  set buffers {}
  foreach cell [get_fanin -to $inputs -flat -only_cells] {
    set cell_name [get_full_name $cell]
    if {[regexp {^hold\d+$} $cell_name]} {
      lappend buffers $cell_name
    }
  }
  emit cone $name [llength $buffers] {*}[lsort $buffers]
}

set total 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr total
  }
}
emit buffers $total
emit end [llength $srams]
close $reports
close $out
