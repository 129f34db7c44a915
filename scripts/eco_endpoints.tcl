# Slack at the endpoints that the falloff range change reaches, or of the
# paths from the instances that ENDPOINTS_FROM names, timed on a sign-off's
# own inputs for one mode and corner

set signoff [file normalize $::env(ENDPOINTS_SIGNOFF)]
set mode $::env(ENDPOINTS_MODE)
set corner $::env(ENDPOINTS_CORNER)
set out [open $::env(ENDPOINTS_OUT) w]

# The sign-off's session script is read in a safe interpreter, and only the
# lines that name its Liberty files, layout, parasitics and constraints run.
set session [file join $signoff timing $mode $corner sta.tcl]
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set file [open $session]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|root|vars) } $line]} {
    $reader eval $line
  }
}
close $file
foreach key {libs odb spef sdc root vars} {
  if {[catch {$reader eval [list set ::so::$key]} value]} {
    error "$session does not name its $key"
  }
  set input($key) $value
}
interp delete $reader

suppress_message STA 1212
suppress_message STA 1010
foreach lib $input(libs) {
  read_liberty $lib
}
read_db $input(odb)
read_spef $input(spef)
set ::clock_tree_built 1
foreach {name value} $input(vars) {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $input(root)
foreach file $input(sdc) {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
read_spef $input(spef)
set_cmd_units -time ns

# Paths from each named instance: the worst setup and hold slack over all
# its paths
if {[info exists ::env(ENDPOINTS_FROM)] && $::env(ENDPOINTS_FROM) ne ""} {
  foreach name $::env(ENDPOINTS_FROM) {
    set cells [get_cells $name]
    if {[llength $cells] != 1} {
      error "[llength $cells] instances match $name"
    }
    set worst {}
    foreach delay {max min} {
      set slack "-"
      foreach end [find_timing_paths -from $cells -path_delay $delay -group_path_count 1] {
        if {![$end is_unconstrained]} {
          set value [expr {[$end slack] * 1e9}]
          if {$slack eq "-" || $value < $slack} {
            set slack $value
          }
        }
      }
      lappend worst $slack
    }
    lassign $worst setup hold
    puts $out [join [list $name $setup $hold -] \t]
  }
  puts $out "end"
  close $out
  return
}

# the error register and every table entry's clock gate enable
set pins [list {u_regs.cfg_error$_SDFF_PP0_/D}]
for {set entry 0} {$entry < 32} {incr entry} {
  lappend pins "u_regs.g_shadow_entry\\\[$entry\\\].u_gate.u_icg/ENA"
}
foreach name $pins {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  set start [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] startpoint]] : "-"}]
  puts $out [join [list $name $setup $hold $start] \t]
}
puts $out "end"
close $out
