# -----------------------------------------------------------------------------
# utilization_start_low.tcl    placement thinned to 48 % overall
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block [load_layout]
set dbu   [$block getDbUnitsPerMicron]
lassign [dict get [region_utilization $block] whole] cells free
set target [expr {0.48 * $free}]

set removed 0
foreach inst [$block getInsts] {
  if {$cells <= $target} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cells [expr {$cells - [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  odb::dbInst_destroy $inst
  incr removed
}
puts "removed $removed cells"

write_def $::env(DEF_OUT)
