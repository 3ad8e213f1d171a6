# -----------------------------------------------------------------------------
# utilization_region_full.tcl    bank channel exp0 filled to 75 %
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block    [load_layout]
set master   [[ord::get_db] findMaster sg13g2_buf_16]
set dbu      [$block getDbUnitsPerMicron]
set cell_um2 [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]

lassign [dict get [region_utilization $block] "channel exp0"] cells free
lassign [dict get [layout_regions $block] "channel exp0"] lx ly ux uy

set count 0
while {$cells < 0.75 * $free} {
  set inst [odb::dbInst_create $block $master extra_cell_$count]
  $inst setLocation [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
  $inst setPlacementStatus PLACED
  set cells [expr {$cells + $cell_um2}]
  incr count
}
puts "added $count cells of [format %.0f $cell_um2] um2"

write_def $::env(DEF_OUT)
