# Checks that stop a landing: constraints, macros and supplies after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set failures {}

# every name in the constraints matches something
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

# Every endpoint is timed. The check also lists endpoints that only a
# set_max_delay bounds (the reset synchronizers' first stages), so each one
# listed must have no timed path at all to count.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
puts $setup_log
foreach line [split $setup_log "\n"] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} {
    continue
  }
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  if {[llength [find_timing_paths -to $object]] == 0} {
    lappend failures "unconstrained endpoint $endpoint"
  }
}

# Macros: fixed, on the rows' grid, inside the L-shaped core and apart from
# each other. The core keeps the die's margin along the notch too.
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set site [[lindex [$block getRows] 0] getSite]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {$x - $margin}]
    set notch_y [expr {$y - $margin}]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    lappend failures "macro $name is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin is on its net, and each supply net is one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 641 "[llength $failures] checks failed after global placement."
}
utl::info FLW 642 "Constraints, macros and supplies pass after global placement."
