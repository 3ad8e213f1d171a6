# -----------------------------------------------------------------------------
# metal_common.tcl    spare cells and patch places for the metal-only ECO
# -----------------------------------------------------------------------------

# The metal-only change loads the design as the 1.1 ECO does. It removes no
# cell, so nothing is excepted from the placement check.
source flow/eco_common.tcl
set ::patch_removes {}

set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]

# =============================================================================
# Spare cells
# =============================================================================

# Spares are named spare_NN_KIND_I, their tie cells spare_NN_tie_I and the
# tie cells' nets spare_NN_tie_I_net
proc spare_fields {name} {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    return {}
  }
  list [scan $cluster %d] $kind $index
}

proc is_spare_tie_net {net} {
  expr {$net ne "NULL" && [regexp {^spare_[0-9]+_tie_[0-9]+_net$} [$net getName]]}
}

# A spare is unused while every input but its clock sits on a spare tie net
# and no output drives a load. A spare flop's clock may sit on a clock leaf.
proc is_unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[load_count $net] > 0} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![is_spare_tie_net $net]} {
      return 0
    }
  }
  return 1
}

# Spare cells by kind, with the master of each kind as the clusters hold it.
# The leaf buffer spare may share its master with the plain buffer, and a
# patch cell of that master is then a plain buffer.
proc spare_inventory {} {
  set ::spare_kinds [dict create]
  set ::spare_masters [dict create]
  set ::spares_unused [dict create]
  set ::spares_used [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set fields [spare_fields [$inst getName]]
    if {[llength $fields] == 0 || [lindex $fields 1] eq "tie"} {
      continue
    }
    set kind [lindex $fields 1]
    set master [[$inst getMaster] getName]
    if {![dict exists $::spare_kinds $master] || [dict get $::spare_kinds $master] eq "clkbuf"} {
      dict set ::spare_kinds $master $kind
    }
    dict set ::spare_masters $kind $master
    if {[is_unused_spare $inst]} {
      dict lappend ::spares_unused $kind $inst
    } else {
      dict lappend ::spares_used $kind $inst
    }
  }
  if {[dict size $::spare_kinds] == 0} {
    utl::error FLW 1302 "the layout holds no spare cells"
  }
}

# Kind of a patch cell: a register maps onto a spare flop whatever its master
proc patch_kind {cell} {
  if {[dict get $cell role] eq "register"} {
    return dff
  }
  if {[dict get $cell role] ne "logic"} {
    utl::error FLW 1303 "[dict get $cell name] is a [dict get $cell role], which no spare can stand for"
  }
  set master [dict get $cell master]
  if {![dict exists $::spare_kinds $master]} {
    utl::error FLW 1304 "[dict get $cell name] is a $master, of which the layout holds no spare"
  }
  dict get $::spare_kinds $master
}

# =============================================================================
# Places that the patch joins
# =============================================================================

# Nets of a reference, the first of a choice being the one synthesis used
proc reference_nets {ref} {
  lassign $ref kind value
  if {$kind ne "base"} {
    return {}
  }
  set nets {}
  foreach name $value {
    set net [find_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 1305 "net $name of the patch is not in the layout"
    }
    lappend nets $net
  }
  return $nets
}

# Centres of the placed cells on the layout's nets that the patch reads, and
# of the cells whose pins it moves
proc patch_points {} {
  set points {}
  foreach cell $::patch_cells {
    dict for {pin ref} [dict get $cell pins] {
      foreach net [reference_nets $ref] {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$inst isPlaced] && [llength [spare_fields [$inst getName]]] == 0} {
            lappend points [center $inst]
          }
        }
      }
    }
  }
  foreach change $::patch_reconnects {
    set inst [find_inst [dict get $change inst]]
    if {$inst eq "NULL"} {
      utl::error FLW 1306 "cell [dict get $change inst] of the patch is not in the layout"
    }
    lappend points [center $inst]
  }
  lsort -unique $points
}

proc nearest_point {points point} {
  set nearest ""
  foreach other $points {
    set span [distance $point $other]
    if {$nearest eq "" || $span < $nearest} {
      set nearest $span
    }
  }
  return $nearest
}

# Unused spares of each kind within the reach of the patch's places
proc spares_in_reach {points} {
  set found [dict create]
  dict for {kind cells} $::spares_unused {
    dict set found $kind {}
    foreach inst $cells {
      set span [nearest_point $points [center $inst]]
      if {$span ne "" && $span <= $::reach} {
        dict lappend found $kind $inst
      }
    }
  }
  return $found
}

# Needs of the patch by kind
proc patch_needs {} {
  set needs [dict create]
  foreach cell $::patch_cells {
    dict incr needs [patch_kind $cell]
  }
  return $needs
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Registers of the layout that share a new register's name but its index
proc siblings {name} {
  set stem [lindex [split $name {[}] 0]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$stem\[" $plain] == 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# =============================================================================
# Nets with room
# =============================================================================

# A net for a pin at a point: the nearest of the given nets with room below
# the fanout limit. Where none has room, or the nearest is farther than
# span_limit, an unused spare buffer of the given kind is joined to the
# nearest net with room from its own place, of feeds if given, and its
# output is the new net. Returns the net and a line saying what was done.
proc net_with_room {nets point span_limit buffer_kind name {feeds {}}} {
  global fanout_limit
  lassign [nearest_with_room $nets $point $fanout_limit] net span
  if {$net ne "" && $span <= $span_limit} {
    return [list $net [format "%s, %.1f um away" [$net getName] [um $span]]]
  }

  set buffer ""
  set best ""
  set spares [expr {[dict exists $::spares_unused $buffer_kind] ? [dict get $::spares_unused $buffer_kind] : {}}]
  foreach inst $spares {
    set span [distance [center $inst] $point]
    if {$best eq "" || $span < $best} {
      set buffer $inst
      set best $span
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 1307 "no net near $name has room, and no unused spare $buffer_kind is left to split one"
  }
  if {[llength $feeds] == 0} {
    set feeds $nets
  }
  lassign [nearest_with_room $feeds [center $buffer] $fanout_limit] parent parent_span
  if {$parent eq ""} {
    utl::error FLW 1308 "no net for $name or for a spare $buffer_kind has room"
  }
  take_spare $buffer
  set master [$buffer getMaster]
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$buffer findITerm [$mterm getName]]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$buffer findITerm [$mterm getName]]
    }
  }
  set leaf [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_net"]
  reconnect $input $parent
  reconnect $output $leaf
  list $leaf [format "new net %s of spare %s, whose input joins %s %.1f um away" [$leaf getName] \
                [$buffer getName] [$parent getName] [um $parent_span]]
}

# A spare taken for the change leaves the unused list
proc take_spare {inst} {
  set kind [lindex [spare_fields [$inst getName]] 1]
  set cells [dict get $::spares_unused $kind]
  set index [lsearch -exact $cells $inst]
  if {$index < 0} {
    utl::error FLW 1309 "spare [$inst getName] is taken twice"
  }
  dict set ::spares_unused $kind [lreplace $cells $index $index]
  dict lappend ::spares_used $kind $inst
}

# Nets of a buffer tree from its root net down, through buffers only
proc buffer_tree {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || $current in $nets} {
      continue
    }
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [llength [spare_fields [$inst getName]]] == 0} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Root of the buffer tree that a net belongs to
proc buffer_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
