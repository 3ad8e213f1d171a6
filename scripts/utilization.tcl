# -----------------------------------------------------------------------------
# utilization.tcl    utilization of the placed block by region
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set block [load_layout]
if {[catch {region_utilization $block} regions]} {
  utl::error FLW 981 "utilization: $regions"
}

puts [format "%-16s %14s %14s %8s" Region "Cells (um2)" "Free (um2)" Use]
dict for {name figures} $regions {
  lassign $figures cells free
  puts [format "%-16s %14.0f %14.0f %7.1f%%" $name $cells $free [expr {100.0 * $cells / $free}]]
}
