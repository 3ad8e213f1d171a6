# -----------------------------------------------------------------------------
# utilization_centre_over.tcl    south band cells moved into the centre
# -----------------------------------------------------------------------------
# Moves placed cells from the south band into the centre until the centre
# stands 3 % above its limit in the limits file. The core's cell area does
# not change, so the starting utilization stays as it was.

source scripts/layout_regions.tcl

set block   [load_layout]
set dbu     [$block getDbUnitsPerMicron]
set limits  [read_layout_limits]
set regions [layout_regions $block]

set limit [region_limit $limits centre]
lassign [dict get [region_utilization $block] centre] cells free
set wanted [expr {($limit + 3.0) / 100.0 * $free - $cells}]

lassign [dict get $regions centre] centre_lx centre_ly centre_ux centre_uy
set band [dict get $regions "south band"]
set target_x [expr {($centre_lx + $centre_ux) / 2}]
set target_y [expr {($centre_ly + $centre_uy) / 2}]

set moved 0
set moved_area 0.0
foreach inst [$block getInsts] {
  if {$moved_area >= $wanted} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [box_of [$inst getBBox]]
  if {[clip $box $band] ne $box} {
    continue
  }
  $inst setLocation $target_x $target_y
  set moved_area [expr {$moved_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr moved
}
if {$moved_area < $wanted} {
  error "the south band has too few cells to fill the centre above [format %.0f $limit] %"
}

puts [format "planted: %d cells of %.0f um2 moved from the south band into the centre, limit %.0f%%" \
        $moved $moved_area $limit]
write_def $::env(DEF_OUT)
