# Worst paths, the global enable and the broadcast nets of wrp, timed on a sign-off's own inputs

set signoff [file normalize $::env(PATH_REPORT_SIGNOFF)]
set mode $::env(PATH_REPORT_MODE)
set corner $::env(PATH_REPORT_CORNER)
set out [open $::env(PATH_REPORT_OUT) w]

proc row {args} {
  puts $::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

# inputs of the sign-off's timing session for this mode and corner, and the
# timer loaded from them
source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]
set session_input [signoff_session_inputs $signoff $mode $corner]
row input mode $mode corner $corner odb [dict get $session_input odb] spef [dict get $session_input spef] \
  sdc {*}[dict get $session_input sdc]
signoff_session_load $session_input

set_cmd_units -time ns -capacitance fF
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
row die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]

# worst slack of the whole design
row wns setup [expr {[sta::worst_slack_cmd max] * 1e9}]
row wns hold [expr {[sta::worst_slack_cmd min] * 1e9}]

# a top-level port by name, bus bits included
proc port_named {name} {
  set found [get_ports -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# centre of a pin or port in um
proc where {pin} {
  if {[string match *_p_Port $pin]} {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } elseif {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [port_named [get_full_name $pin]]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  list [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  get_full_name $object
}

proc from_object {pin} {
  if {[string match *_p_Port $pin]} {
    return $pin
  }
  if {[$pin is_top_level_port]} {
    return [port_named [get_full_name $pin]]
  }
  return [get_cells -of_objects $pin]
}

# What the timer holds for one path end: its slack, whether a set_max_delay or
# set_min_delay replaced the check, the clock cycles between launch and
# capture, both clocks, and the exception states that the path carries.
# A state in the tag only says that an exception's -from matched; the path
# end tells whether its -to did. The query's own -from shows as a filter state
# and is dropped.
proc judged {end} {
  if {$end eq ""} {
    return [list none - - - - - -]
  }
  set cycles -
  if {[$end target_clk] ne "NULL"} {
    set capture [expr {[$end data_required_time] - [$end target_clk_delay]}]
    set cycles [expr {round($capture / [[$end target_clk] period])}]
  }
  if {![regexp {crpr_pin \S+(?: (?:min|max))?(.*)$} [[$end path] tag] -> states]} {
    error "cannot read the exception states of [[$end path] tag]"
  }
  regsub -all {\s(False|Loop|PathDelay|Multicycle|Filter|Group\w*)\M} " $states" "\x01\\1" states
  set states [lmap state [split $states \x01] {
    set state [string trim $state]
    if {$state eq "" || [string match Filter* $state]} continue
    set state
  }]
  list found [format %.4f [expr {[$end slack] * 1e9}]] [$end is_path_delay] $cycles \
    [name [sta::get_property $end startpoint_clock]] [name [$end target_clk]] [join $states " | "]
}

# The judged path end and start point for each endpoint reached from the start
# objects. Path ends live only until the next search, so they are read here.
proc ends_from {from through side} {
  set found {}
  set worst {}
  set via [expr {[llength $through] ? [list -through $through] : {}}]
  foreach end [sta::find_timing_paths -from $from {*}$via -path_delay $side -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    set key [get_full_name [$end pin]]
    if {![dict exists $worst $key] || [$end slack] < [dict get $worst $key]} {
      dict set worst $key [$end slack]
      dict set found $key [list [name [sta::get_property $end startpoint]] {*}[judged $end]]
    }
  }
  return $found
}

# Every structural endpoint of a set of register outputs, with its setup and
# hold path from them (through the given pins, if any), judged as above.
proc report_cone {label starts through endpoints} {
  set cells [lsort -unique [lmap pin $starts { get_cells -of_objects $pin }]]
  set setup [ends_from $cells $through max]
  set hold [ends_from $cells $through min]
  set missing [list - {*}[judged ""]]
  foreach pin $endpoints {
    set key [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      set cell port
      set lib_pin -
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set lib_pin [get_property $pin lib_pin_name]
    }
    set max_end [expr {[dict exists $setup $key] ? [dict get $setup $key] : $missing}]
    set min_end [expr {[dict exists $hold $key] ? [dict get $hold $key] : $missing}]
    row $label $key $cell $lib_pin {*}[where $pin] {*}$max_end {*}[lrange $min_end 1 end] [held $pin]
  }
}

# inputs of the endpoint's cell that the constants hold, as PIN=VALUE
proc held {pin} {
  if {[$pin is_top_level_port]} {
    return -
  }
  set found {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set value [sta::pin_sim_logic_value $input]
    if {$value in {0 1}} {
      lappend found [get_property $input lib_pin_name]=$value
    }
  }
  expr {[llength $found] ? [join $found ,] : "-"}
}

proc outputs {cells} {
  get_pins -of_objects $cells -filter "direction == output"
}

# The registers of an RTL name, with any bit index and whatever cell type tag
# synthesis appended.
proc registers {name} {
  regsub -all {[][$^.*+?(){}|\\]} $name {\\&} quoted
  set form [format {^%s(\[\d+\])*(\$.*)?$} $quoted]
  set found {}
  foreach cell [get_cells -quiet ${name}*] {
    if {[regexp $form [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# a pin or port by its exact name
proc exact {name} {
  if {[string first / $name] >= 0} {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  } else {
    set found [port_named $name]
  }
  if {$found eq ""} {
    error "no pin or port $name"
  }
  return $found
}

# ten worst paths of each side in the sign-off's own list, checked here
set facts [file join $signoff timing $mode $corner sta.tsv]
set listed {max {} min {}}
set file [open $facts]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack"} {
    dict lappend listed [lindex $fields 1] [lrange $fields 2 end]
  }
}
close $file
foreach side {max min} {
  set rank 0
  foreach entry [lrange [lsort -real -index 2 [dict get $listed $side]] 0 9] {
    lassign $entry role port slack end start
    set end_pin [exact $end]
    set start_pin [exact $start]
    set path [lindex [sta::find_timing_paths -from [from_object $start_pin] -to $end_pin -path_delay $side \
                        -group_path_count 1 -endpoint_path_count 1] 0]
    row listed $side [incr rank] $role $slack $start $end {*}[where $end_pin] {*}[judged $path]
  }
}

# global enable
# advance is the NOR of the registered status bits, so its cone is the set of
# endpoints that every status bit reaches.
set status_names {u_pix_out.credit_stall u_inset_fetch.tag_stall u_periph_fetch.tag_stall
  u_inset_fetch.fill_pending u_periph_fetch.fill_pending u_raster.rows_not_ready}
set status {}
foreach name $status_names {
  set cells [registers $name]
  if {![llength $cells]} {
    error "no status register $name"
  }
  foreach cell $cells {
    row status $name [get_full_name $cell] {*}[where [lindex [outputs $cell] 0]]
    lappend status $cell
  }
}

set common {}
set first 1
foreach cell $status {
  set reached {}
  foreach pin [get_fanout -from [outputs $cell] -flat] {
    dict set reached [get_full_name $pin] $pin
  }
  if {$first} {
    set common $reached
    set first 0
  } else {
    set common [dict filter $common script {key value} { dict exists $reached $key }]
  }
}

# where the bits meet: outputs in the common cone whose inputs are outside it
set drivers {}
dict for {key pin} $common {
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
    continue
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  if {![llength [lmap input $inputs { if {![dict exists $common [get_full_name $input]]} continue; set input }]]} {
    row advance_driver $key [get_property [get_cells -of_objects $pin] ref_name] {*}[where $pin]
    lappend drivers $pin
  }
}

set advance_ends {}
foreach pin [get_fanout -from [outputs [lindex $status 0]] -flat -endpoints_only] {
  if {[dict exists $common [get_full_name $pin]]} {
    lappend advance_ends $pin
  }
}
report_cone advance [outputs $status] $drivers $advance_ends

# frame parameters, the active copy in the register file
set parameter_names {width_cells height gaze_x gaze_y pupil_fx pupil_fy falloff_shift mesh_base0 mesh_base1
  mesh_base2 mesh_base3 inset_base inset_pitch periph_base periph_pitch falloff_table}
set parameters {}
foreach name $parameter_names {
  set cells [registers u_regs.$name]
  if {![llength $cells]} {
    error "no frame parameter register u_regs.$name"
  }
  lappend parameters {*}$cells
}
set parameter_outputs [outputs $parameters]
report_cone parameter $parameter_outputs {} [get_fanout -from $parameter_outputs -flat -endpoints_only]

# per-pixel filter fractions of each layer: fx from the bank read's footprint
# register (bits 11:6), fy from the filter's own copy
foreach layer {inset periph} {
  set fx {}
  foreach cell [registers u_${layer}_read.selected] {
    if {[regexp {selected\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= 6 && $bit <= 11} {
      lappend fx $cell
    }
  }
  set fy [registers u_${layer}_filter.fy_s1]
  foreach {fraction cells} [list fx $fx fy $fy] {
    if {[llength $cells] != 6} {
      error "found [llength $cells] registers for the $layer $fraction fraction, not 6"
    }
    set pins [outputs $cells]
    report_cone fraction_${layer}_$fraction $pins {} [get_fanout -from $pins -flat -endpoints_only]
  }
}

# disabled arcs by cause
sta::redirect_string_begin
report_disabled_edges
set causes {}
set causes_form {\s(constant|loop|user|cond_default|bidirect_inst_path|bidirect_net_path|tristate_enable)\M}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp $causes_form $line -> cause]} {
    dict incr causes $cause
  } elseif {[string trim $line] ne ""} {
    dict incr causes other
  }
}
dict for {cause count} $causes {
  row disabled $cause $count
}

row end
close $out
