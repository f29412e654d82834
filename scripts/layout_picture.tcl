# Picture of a layout from its DEF, drawn for doc/layout.png from the final layout by make
# flow-pictures (and of the placement by make flow-picture)
# Environment: DEF (layout), PICTURE (PNG to write), LEF_FILES (technology LEF first),
# RESOLUTION (um per pixel, optional)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

# Two pixels to a row by default, since cells less than a pixel high are not drawn. The area is
# given because an offscreen window has no size to fit.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set resolution [expr {[ord::dbu_to_microns $row_height] / 2}]
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(PICTURE)
exit
