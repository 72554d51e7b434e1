# Layout pictures from a DEF, in OpenROAD's viewer

# Run it as openroad -gui with QT_QPA_PLATFORM=offscreen. Without -gui the
# display controls are refused and the defaults are drawn, and with it
# save_image writes nothing unless it is given -area.
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 480}]

# Cells and macros
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Rows/*" visible false
save_image -area $area -width $width $::env(PICTURE_PNG)

# Congestion
# The viewer draws its map only from a global route of its own, so the DEF is
# routed again here with the layer settings of the flow's routing stage.
if {[info exists ::env(CONGESTION_PNG)]} {
  source $::env(PICTURE_ROUTING)
  global_route -allow_congestion -congestion_report_file $::env(CONGESTION_PNG).rpt
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width $width $::env(CONGESTION_PNG)
}
