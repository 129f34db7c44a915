# Picture of the design: cells, macros and pins, and the wires once routed

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The viewer leaves out cells that would be under a few pixels, so the picture
# is drawn at 0.08 um a pixel and scaled down afterwards. The supply grid
# would cover everything, so only signal and clock wires are drawn.
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(PICTURE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
if {$::env(PICTURE_WIRES)} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.08 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(IMAGE_OUT)
