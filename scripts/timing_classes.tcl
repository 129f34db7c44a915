# Every failing endpoint of one mode and corner of a sign-off's layout, timed
# with the sign-off's inputs or with other constraints, with its worst path's
# start and end, for scripts/timing_classes.py

source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]
set inputs [signoff_session_inputs $::env(CLASSES_SIGNOFF) $::env(CLASSES_MODE) $::env(CLASSES_CORNER)]
if {[info exists ::env(CLASSES_SDC)] && $::env(CLASSES_SDC) ne ""} {
  dict set inputs sdc $::env(CLASSES_SDC)
  dict set inputs root [pwd]
}
signoff_session_load $inputs
set out [open $::env(CLASSES_OUT) w]
proc row {args} {
  puts $::out [join $args \t]
}
row input odb [dict get $inputs odb] spef [dict get $inputs spef] sdc {*}[dict get $inputs sdc]

proc name {pin} {
  if {[$pin is_top_level_port]} {
    return port:[get_full_name $pin]\t-
  }
  set cell [get_cells -of_objects $pin]
  return [get_full_name $pin]\t[get_property $cell ref_name]
}

foreach {side check} {max setup min hold} {
  row wns $check [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  row tns $check [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 0] {
    set slack [expr {[$end slack] * 1e12}]
    row end $check [format %.1f $slack] [name [sta::get_property $end startpoint]] \
      [name [sta::get_property $end endpoint]]
    incr count
  }
  row failing $check $count
}
row done
close $out
