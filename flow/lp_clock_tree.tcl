# -----------------------------------------------------------------------------
# lp_clock_tree.tcl    clock gates at their sinks, before the tree
# -----------------------------------------------------------------------------

source flow/clock_tree.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Clock gates at the centroid of their sinks
# =============================================================================

# Each gate drives a subtree of its own. Placed at the centroid of its sinks,
# the gate needs no trunk below it, and the ungated tree above reaches the
# gate with one pin. The enable path grows instead, which timing repair after
# the tree sees. Detailed placement after the tree legalizes the gates.
set moved 0
set travel 0.0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
      incr sinks
    }
  }
  if {$sinks == 0} {
    utl::error FLW 1301 "clock gate [$gate getName] drives no sink"
  }
  set box [$gate getBBox]
  set x [expr {$x / $sinks - [$box getDX] / 2}]
  set y [expr {$y / $sinks - [$box getDY] / 2}]
  set travel [expr {$travel + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  $gate setLocation $x $y
  incr moved
}
utl::info FLW 1302 [format "Moved %d clock gates to their sinks' centroids, %.0f um on average" $moved \
  [expr {$travel / $dbu / max($moved, 1)}]]

