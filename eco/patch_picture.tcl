# Picture of the patch: the APB corner of the layout with the change list's nets highlighted
# Environment: DEF (patched layout), NETS_FILE (the changed nets), PICTURE, LEF_FILES

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

set channel [open $::env(NETS_FILE)]
set nets [split [string trim [read $channel]] \n]
close $channel
foreach net_name $nets {
  select -type Net -name $net_name -highlight 0
}
select -type Inst -name spare_0_* -highlight 1
select -type Inst -name spare_1_* -highlight 1
gui::clear_selections

# The two spare groups, the APB block and the south edge's pins
save_image -area {8 0 52 22} -resolution 0.02 $::env(PICTURE)
exit
