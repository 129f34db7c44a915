# Close-up of an ECO: the used spares with the nets that the change routed,
# highlighted over the cells and the other wires. The nets are those that
# ECO_NETS_FILE lists, else release 1.1's eco_falloff_* nets.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# A change that spans the block shows only its nets and the macros.
if {[info exists ::env(ECO_PICTURE_NETS_ONLY)]} {
  gui::set_display_controls "Instances/StdCells/*" visible false
}

# the area around the used spares and the pins that they reach
set x1 inf
set y1 inf
set x2 -inf
set y2 -inf
set names {}
if {[info exists ::env(ECO_NETS_FILE)]} {
  set file [open $::env(ECO_NETS_FILE)]
  set names [split [string trim [read $file]] \n]
  close $file
}
foreach net [$block getNets] {
  if {$names eq "" ? ![string match eco_falloff_* [$net getName]] : [$net getName] ni $names} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
if {$x1 == inf} {
  error "no ECO net in $::env(DEF_IN)"
}
set margin [expr {5 * $dbu}]
if {$names eq ""} {
  select -type Net -name "eco_falloff_*" -highlight 0
} else {
  foreach name $names {
    select -type Net -name $name -highlight 0
  }
}
puts "picture area [expr {($x1 - $margin) / double($dbu)}] [expr {($y1 - $margin) / double($dbu)}] [expr {($x2 + $margin) / double($dbu)}] [expr {($y2 + $margin) / double($dbu)}]"
save_image -resolution 0.02 -area [list [expr {($x1 - $margin) / double($dbu)}] [expr {($y1 - $margin) / double($dbu)}] \
  [expr {($x2 + $margin) / double($dbu)}] [expr {($y2 + $margin) / double($dbu)}]] $::env(IMAGE_OUT)
