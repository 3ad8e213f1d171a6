# -----------------------------------------------------------------------------
# spare_image.tcl    picture of the spare clusters on the layout
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block [load_layout]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

# Cells and macros without wires, fill or supplies, so the layout stays dim
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Spare cells and their tie cells in the first highlight colour
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr spares
  }
}
if {$spares == 0} {
  error "the layout holds no spare cells"
}

save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
