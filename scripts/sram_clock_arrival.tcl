# Clock arrival at the SRAM clock pins of one sign-off, one corner per
# session, as the sign-off times it

source [file join [file dirname [info script]] signoff_session.tcl]

set signoff $::env(ARRIVAL_FROM)
set corner $::env(ARRIVAL_CORNER)
signoff_session_load [signoff_session_inputs $signoff func $corner]

set count 0
foreach cell [get_cells * -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "direction == input && name == clk"]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  puts [format "arrival %s %s %.1f %.1f" $corner [get_full_name $cell] $early $late]
  incr count
}
if {$count != 9} {
  error "$count SRAM clock pins found, 9 expected"
}
