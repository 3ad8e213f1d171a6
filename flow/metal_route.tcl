# -----------------------------------------------------------------------------
# metal_route.tcl    routing of the changed nets, every other wire held
# -----------------------------------------------------------------------------

source flow/metal_common.tcl
read_record $::env(ECO_RECORD)

source flow/global_route.tcl

set reports $::env(ECO_REPORTS)
set cells_before [llength [$block getInsts]]

# The router moves neighbouring wires to make room whatever their wire type
# or dont_touch, so every net that keeps its pins is held as a special net
# for the route: its shapes are copied to special wires and its own wire is
# set aside, to be given back afterwards.
set routed [changed_nets $::base_nets]
set routed_names [dict create]
foreach net $routed {
  dict set routed_names [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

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
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$outline xMin]}] \
        [expr {[$box yMin] - [$outline yMin]}] NONE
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

# Some used spares stand under Metal2 wires of other nets, which shut their
# pins in. Signal nets with a Metal1, Via1 or Metal2 shape over a used spare,
# widened by one Metal2 pitch, are therefore left free, and the router keeps
# their wires unless it must move them aside to reach a pin. Supply nets are
# never freed, since the grid must stay as the base drew it.
spare_inventory
set margin [[[ord::get_db_tech] findLayer Metal2] getPitch]
set windows {}
dict for {kind cells} $::spares_used {
  foreach inst $cells {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc over_spare {net} {
  global windows
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set found 0
  odb::dbWireShapeItr_begin $shapes [$net getWire]
  while {!$found && [odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      set level [[$via getBottomLayer] getRoutingLevel]
    } else {
      set level [[odb::dbShape_getTechLayer $shape] getRoutingLevel]
    }
    if {$level < 1 || $level > 2} {
      continue
    }
    set box [odb::dbShape_getBox $shape]
    foreach window $windows {
      lassign $window lx ly ux uy
      if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
        set found 1
        break
      }
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
  return $found
}

set held [dict create]
set free 0
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  if {[$net isSpecial] || [dict exists $routed_names [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[over_spare $net]} {
    incr free
    continue
  }
  dict set held $net [hold_net $net]
}
utl::info FLW 1361 "Holding [dict size $held] nets while [llength $routed] are routed; $free nets over used\
  spares may move aside, and the $supplies supply nets stay fixed"

# =============================================================================
# Route
# =============================================================================

# Antennas may be cured by metal alone, since a metal-only change can add no
# diode or repeater; the build tools give the router's setting for that. A
# bridge must stay on Metal1 to Metal5, so a long Metal5 run into a spare
# input cannot be cured, and the change then stops at the check below.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  {*}$::env(METAL_DETAILED_ROUTE_ARGS)

set report $reports/metal_route_drc.rpt
if {![file exists $report] || [file size $report] > 0} {
  utl::error FLW 1362 "detailed routing left violations, listed in $report"
}

dict for {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# =============================================================================
# Checks
# =============================================================================

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 1363 "routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}
foreach net $routed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::error FLW 1364 "[$net getName] has no wire after routing"
  }
}
# Antennas of each routed net, then of the whole layout, before saving
set channel [open $reports/metal_antennas.txt w]
set failed {}
foreach net $routed {
  set count [check_antennas -net [$net getName]]
  puts $channel [format "%-50s %4d" [$net getName] $count]
  if {$count > 0} {
    lappend failed [$net getName]
  }
}
close $channel
if {[llength $failed] > 0} {
  utl::error FLW 1365 "antenna violations on [llength $failed] routed nets, such as [lindex $failed 0]"
}
set antennas [check_antennas -report_file $reports/metal_antennas.rpt]
if {$antennas > 0} {
  utl::error FLW 1367 "$antennas antenna violations in the layout, listed in $reports/metal_antennas.rpt"
}
check_base_placement

utl::info FLW 1366 "Routed [llength $routed] nets with no antenna violation; every other net kept its wire"
write_db $::env(ECO_OUTPUT)
