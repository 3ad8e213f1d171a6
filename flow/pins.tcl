# -----------------------------------------------------------------------------
# pins.tcl    block pins in the order of the interface document
# -----------------------------------------------------------------------------

# The order has one source, the "Pin order" table of the interface document.
# Rows run west to east on the south and north edges and south to north on the
# west edge, and the bits of a row rise in the same direction. South pins
# spread over the lane layer, which spans the core; north pins cluster over the
# centre region between the SRAM columns; west pins stay in the south band.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# =============================================================================
# Pin order table
# =============================================================================

source scripts/pin_order.tcl
if {[catch {read_pin_order $::env(PIN_ORDER_DOC)} rows]} {
  utl::error FLW 921 $rows
}

# Every port once
set listed [concat {*}[dict values $rows]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 925 "port [$bterm getName] is missing from the pin order table"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 926 "pin order table names $name, which is no port"
  }
}

# =============================================================================
# Spans from the placed SRAMs
# =============================================================================

set west_column_ux [to_um [$core xMin]]
set east_column_lx [to_um [$core xMax]]
set macro_ly       [to_um [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xCenter] < [$die xCenter]} {
    set west_column_ux [expr {max($west_column_ux, [to_um [$box xMax]])}]
  } else {
    set east_column_lx [expr {min($east_column_lx, [to_um [$box xMin]])}]
  }
  set macro_ly [expr {min($macro_ly, [to_um [$box yMin]])}]
}

set halo_core $::env(MACRO_HALO_CORE)
set spans [dict create \
  south [list [expr {[to_um [$core xMin]] + 10}] [expr {[to_um [$core xMax]] - 10}]] \
  north [list [expr {$west_column_ux + $halo_core}] [expr {$east_column_lx - $halo_core}]] \
  west  [list [expr {[to_um [$core yMin]] + 10}] [expr {$macro_ly - $::env(MACRO_HALO)}]]]

# =============================================================================
# Placement
# =============================================================================

# Pins sit on the layer's tracks, evenly spread over the span of their edge
set layers [dict create south $::env(PIN_LAYER_SOUTH_NORTH) north $::env(PIN_LAYER_SOUTH_NORTH) west $::env(PIN_LAYER_WEST)]
set pitch  [dict create south 0.48 north 0.48 west 0.42]

dict for {edge names} $rows {
  if {![dict exists $spans $edge]} {
    utl::error FLW 928 "pin order table uses edge $edge, which has no span"
  }
  lassign [dict get $spans $edge] first last
  set count [llength $names]
  set grid [dict get $pitch $edge]
  if {$count == 1} {
    set first [expr {($first + $last) / 2.0}]
    set step 0
  } else {
    set step [expr {($last - $first) / ($count - 1)}]
    if {$step < 2 * $grid} {
      utl::error FLW 929 "$count pins do not fit on the $edge edge"
    }
  }
  set index 0
  foreach name $names {
    set along [expr {round(($first + $index * $step) / $grid) * $grid}]
    switch $edge {
      south { set location [list $along [to_um [$die yMin]]] }
      north { set location [list $along [to_um [$die yMax]]] }
      west  { set location [list [to_um [$die xMin]] $along] }
    }
    place_pin -pin_name $name -layer [dict get $layers $edge] -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 930 "Placed $count pins on the $edge edge, [format %.2f $step] um apart"
}
