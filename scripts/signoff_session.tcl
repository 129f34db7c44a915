# The inputs of one timing session of a sign-off run, and a timer loaded from them

# Reads the session script of a mode and corner in a safe interpreter, where
# only the lines that name the Liberty files, layout, parasitics, constraints
# and variables run, and returns them as a dict.
proc signoff_session_inputs {signoff mode corner} {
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
  set inputs [dict create]
  foreach key {libs odb spef sdc root vars} {
    if {[catch {$reader eval [list set ::so::$key]} value]} {
      error "$session does not name its $key"
    }
    dict set inputs $key $value
  }
  interp delete $reader
  return $inputs
}

# Loads the design, parasitics and constraints of a session as the sign-off
# times them: propagated clocks, on-chip variation, recovery, removal and
# clock-gating checks. The constraint files are sourced from the sign-off's
# root, since they name files relative to it.
proc signoff_session_load {inputs} {
  suppress_message STA 1212
  suppress_message STA 1010
  foreach lib [dict get $inputs libs] {
    read_liberty $lib
  }
  read_db [dict get $inputs odb]
  read_spef [dict get $inputs spef]
  set ::clock_tree_built 1
  foreach {name value} [dict get $inputs vars] {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd [dict get $inputs root]
  foreach file [dict get $inputs sdc] {
    uplevel #0 [list source $file]
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The port delays ask for clock arrivals, after which a net keeps the load it
  # had then. Reading the parasitics again times the set_load values.
  read_spef [dict get $inputs spef]
}
