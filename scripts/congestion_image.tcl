# -----------------------------------------------------------------------------
# congestion_image.tcl    routing congestion map of the placed block
# -----------------------------------------------------------------------------

# The map comes from this tool's own global route of the DEF, on the layers
# and with the layer capacity of the flow, since the flow's router writes no
# map. Two rounds against overflow keep it to seconds, so it may show hot
# spots that the flow's router cleared.

source scripts/layout_regions.tcl

set block [load_layout]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

source flow/global_route.tcl
global_route -allow_congestion -congestion_iterations 2

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
