# -----------------------------------------------------------------------------
# utilization_start_high.tcl    placement filled to 58 % overall
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block   [load_layout]
set master  [[ord::get_db] findMaster sg13g2_buf_16]
set dbu     [$block getDbUnitsPerMicron]
set cell_um2 [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]

# Unconnected cells are shared out by each region's room below 64 %, so that
# only the overall figure is wrong
set figures [region_utilization $block]
lassign [dict get $figures whole] cells free
set wanted [expr {0.58 * $free - $cells}]
set room [dict create]
set total_room 0.0
dict for {name figure} $figures {
  if {$name eq "whole"} {
    continue
  }
  lassign $figure region_cells region_free
  dict set room $name [expr {max(0.0, 0.64 * $region_free - $region_cells)}]
  set total_room [expr {$total_room + [dict get $room $name]}]
}
if {$wanted <= 0 || $wanted > $total_room} {
  error "cannot reach 58 % overall within 64 % in every region"
}

set regions [layout_regions $block]
set count 0
dict for {name share} $room {
  lassign [dict get $regions $name] lx ly ux uy
  set added 0.0
  while {$added < $wanted * $share / $total_room} {
    set inst [odb::dbInst_create $block $master extra_cell_$count]
    $inst setLocation [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
    $inst setPlacementStatus PLACED
    set added [expr {$added + $cell_um2}]
    incr count
  }
}
puts "added $count cells of [format %.0f $cell_um2] um2"

write_def $::env(DEF_OUT)
