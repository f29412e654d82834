# Routing congestion map of a layout, drawn for doc/congestion.png by make flow-pictures
# Environment: DEF (layout after the clock tree), PICTURE (PNG to write), LEF_FILES (technology
# LEF first), FASTROUTE_TCL (the platform's layers and adjustment), MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER and MIN_CLK_ROUTING_LAYER. The layout is routed globally again, since a DEF
# carries no routing guides.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion

# Only gcells over 70% of their tracks are coloured, with the macros outlined, so that the
# crowded spots stand out from the evenly used core.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing DisplayMin 70
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

# Half a micron to a pixel keeps the picture small. The area is given because an offscreen
# window has no size to fit.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.5 $::env(PICTURE)
exit
