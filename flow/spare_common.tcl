# -----------------------------------------------------------------------------
# spare_common.tcl    design loading and names of the spare stage
# -----------------------------------------------------------------------------

# The spare stage loads the design as the ECO does and shares its procedures.
# It has no netlist patch, so no 1.1 cell may be removed.
source flow/eco_common.tcl
source scripts/spare_cells.tcl
set ::patch_removes {}

# =============================================================================
# Spare names
# =============================================================================

# Spare cells are named spare_NN_KIND_I, their tie cells spare_NN_tie_I and
# the tie nets spare_NN_tie_I_net, with NN the cluster and I the index within
# it. The metal-only change finds them by these names.
proc spare_name {cluster kind index} {
  format "spare_%02d_%s_%d" $cluster $kind $index
}

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[llength [spare_fields [$inst getName]]] > 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# =============================================================================
# Registers and their clock leaves
# =============================================================================

# Nets that drive register clock pins, with the cell that drives each
proc clock_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $leaves $net]} {
      dict set leaves $net [net_driver $net]
    }
  }
  return $leaves
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# =============================================================================
# Placement under held wires
# =============================================================================

# Every 1.1 wire stays where it is while the spares are routed, and the
# router reaches a pin only through a Via1 on the pin itself. A pin is shut
# where every such via would stand too close to a Metal2 wire or a Via1 or
# Via2 of another net beside the pin. The blocked spans of each row are
# mapped first: each shape, widened by half a via pad and the Metal2 spacing.
# Wires count on Metal2 alone, so that Metal1 rails block nothing, and vias by
# their lower layer.
proc map_wire_spans {} {
  global wire_spans row_base row_height
  array unset wire_spans
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_base [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
  set pad 0
  foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getRoutingLevel] == 1} {
      set pad [expr {max($pad, [[$via getBBox] getDX])}]
    }
  }
  set margin [expr {$pad / 2 + [[$tech findLayer Metal2] getSpacing]}]

  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    set boxes {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set keep [expr {[[$via getBottomLayer] getRoutingLevel] in {1 2}}]
          } else {
            set keep [expr {[[$sbox getTechLayer] getRoutingLevel] == 2}]
          }
          if {$keep} {
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWireShapeItr_begin $shapes [$net getWire]
      while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} {
          set via [odb::dbShape_getTechVia $shape]
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $shape]
          }
          set keep [expr {[[$via getBottomLayer] getRoutingLevel] in {1 2}}]
        } else {
          set keep [expr {[[odb::dbShape_getTechLayer $shape] getRoutingLevel] == 2}]
        }
        if {$keep} {
          set box [odb::dbShape_getBox $shape]
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box lx ly ux uy
      set first [expr {($ly - $row_base) / $row_height}]
      set last [expr {($uy - 1 - $row_base) / $row_height}]
      for {set row $first} {$row <= $last} {incr row} {
        lappend wire_spans($row) [list [expr {$lx - $margin}] [expr {$ux + $margin}] \
                                    [expr {$ly - $margin}] [expr {$uy + $margin}]]
      }
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
}

# Signal pins of a cell on which no via can stand
proc shut_pins {inst} {
  global wire_spans row_base row_height
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $row_base) / $row_height}]
  lassign [$inst getLocation] x y
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set width [[$inst getMaster] getWidth]
  set spans [expr {[info exists wire_spans($row)] ? $wire_spans($row) : {}}]
  set shut {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && ![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set free 0
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach geometry [$pin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getRoutingLevel] != 1} {
          continue
        }
        set left [$geometry xMin]
        set right [$geometry xMax]
        if {$mirrored} {
          lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
        }
        set left [expr {$x + $left}]
        set right [expr {$x + $right}]
        set bottom [expr {$y + ([$inst getOrient] in {MX R180} ? [[$inst getMaster] getHeight] - [$geometry yMax] \
                                                               : [$geometry yMin])}]
        set top [expr {$bottom + [$geometry yMax] - [$geometry yMin]}]

        # Spans beside the pin, then the first point of the pin that none covers
        set beside {}
        foreach span $spans {
          lassign $span span_left span_right span_bottom span_top
          if {$span_left <= $right && $span_right >= $left && $span_bottom <= $top && $span_top >= $bottom} {
            lappend beside [list $span_left $span_right]
          }
        }
        set point $left
        foreach span [lsort -integer -index 0 $beside] {
          lassign $span span_left span_right
          if {$span_left <= $point} {
            set point [expr {max($point, $span_right + 1)}]
          }
        }
        if {$point <= $right} {
          set free 1
        }
      }
    }
    if {!$free} {
      lappend shut [[$iterm getMTerm] getName]
    }
  }
  return $shut
}

# Legalizes new cells into the sites that fill held, where a via can stand
# on each of their pins. A cell with a shut pin goes back to its target and
# is legalized again with the site it had blocked, for at most 100 rounds. Every other cell is locked, and
# the fill is put back under its own names wherever no new cell now stands.
proc place_spares {cells} {
  set block [ord::get_db_block]
  set targets [dict create]
  foreach inst $cells {
    dict set targets $inst [$inst getLocation]
  }

  set fill {}
  set held {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
                      [$inst getPlacementStatus]]
    } elseif {![dict exists $targets $inst] && [$inst isPlaced]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  remove_fillers
  map_wire_spans

  set blockages {}
  set pending $cells
  for {set round 1} {$round <= 100 && [llength $pending] > 0} {incr round} {
    detailed_placement
    set shut {}
    foreach inst $pending {
      if {[llength [shut_pins $inst]] > 0} {
        lappend shut $inst
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] + 1}] [$box xMax] \
                             [expr {[$box yMax] - 1}]]
        $inst setLocation {*}[dict get $targets $inst]
      } else {
        $inst setPlacementStatus LOCKED
      }
    }
    utl::info FLW 1241 "Placement round $round: [llength $shut] of [llength $pending] cells have a shut pin"
    set pending $shut
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    utl::error FLW 1242 "[llength $pending] cells still have shut pins, such as [$inst getName] ([join [shut_pins $inst]])"
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }

  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }

  set taken [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set given_way 0
  foreach entry $fill {
    lassign $entry name master x y orient status
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
          set free 0
        }
      }
    }
    if {!$free} {
      incr given_way
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  global_connect

  set faults [check_placement -verbose]
  if {$faults > 0} {
    utl::error FLW 1243 "$faults placement faults after placing the spare cells"
  }
  check_base_placement
  utl::info FLW 1244 "Placed [llength $cells] cells; $given_way fill cells gave way"
}
