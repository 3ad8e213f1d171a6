# -----------------------------------------------------------------------------
# spare_route.tcl    routing of the tie nets and joined clock leaves
# -----------------------------------------------------------------------------

source flow/spare_common.tcl
read_record $::env(ECO_RECORD)

source flow/global_route.tcl

# The router rips up and moves neighbouring wires to make room, whatever
# their wire type or dont_touch. Every net that keeps its pins is therefore
# held as a special net for the route, with its shapes copied to special
# wires and its own wire set aside, and given its wire back afterwards.
set routed [changed_nets $::base_nets]
set routed_names [dict create]
foreach net $routed {
  dict set routed_names [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# =============================================================================
# Held nets
# =============================================================================

proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    set box [odb::dbShape_getBox $shape]
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
        [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] NONE
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
  $wire detach
  $net setSpecial
  return $wire
}

set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_names [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  dict set held $net [hold_net $net]
}
utl::info FLW 1221 "Holding [dict size $held] nets while [llength $routed] are routed"

# =============================================================================
# Route
# =============================================================================

set reports $::env(ECO_REPORTS)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $reports/spare_route_drc.rpt -droute_end_iter 64 -verbose 1

set report $reports/spare_route_drc.rpt
if {![file exists $report] || [file size $report] > 0} {
  utl::error FLW 1222 "detailed routing left violations, listed in $report"
}

# Held nets get their own wires back
dict for {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# =============================================================================
# Checks
# =============================================================================

foreach net $routed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::error FLW 1223 "[$net getName] has no wire after routing"
  }
}
set antennas [check_antennas -report_file $reports/spare_antennas.rpt]
if {$antennas > 0} {
  utl::error FLW 1224 "$antennas antenna violations on the routed nets"
}

utl::info FLW 1225 "Routed [llength $routed] nets; every other net kept its wire"
write_db $::env(ECO_OUTPUT)
