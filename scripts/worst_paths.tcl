# Listed paths of one mode and corner, reported again with their clock paths on a sign-off's own inputs

set signoff [file normalize $::env(WORST_SIGNOFF)]
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)

source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]
signoff_session_load [signoff_session_inputs $signoff $mode $corner]
set_cmd_units -time ns -capacitance fF

set out [open $::env(WORST_OUT) w]
puts $out "wns max [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $out "wns min [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"

# a pin or port by its exact name, and what a path may start from
proc exact {name} {
  set quoted [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] >= 0} {
    set found [get_pins -quiet $quoted]
  } else {
    set found [get_ports -quiet $name]
    if {$found eq ""} {
      set found [get_ports -quiet $quoted]
    }
  }
  if {$found eq ""} {
    error "no pin or port $name"
  }
  return $found
}

proc start_of {name} {
  set found [exact $name]
  if {[string first / $name] < 0} {
    return $found
  }
  get_cells -of_objects $found
}

# one request a line: side, start pin or port, end pin or port
set requests [open $::env(WORST_PATHS)]
set count 0
while {[gets $requests line] >= 0} {
  lassign [split $line \t] side start end
  sta::redirect_string_begin
  report_checks -from [start_of $start] -to [exact $end] -path_delay $side \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 6
  set text [sta::redirect_string_end]
  if {![string match *slack* $text]} {
    error "no $side path from $start to $end"
  }
  puts $out "path [incr count] $side $start $end"
  puts $out $text
}
close $requests

puts $out "end $count"
close $out
