# -----------------------------------------------------------------------------
# eco_common.tcl    design loading and shared procedures of the ECO
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Names
# =============================================================================

# The patch writes names as the netlist shows them. The database keeps the
# brackets of a flat name escaped (u_a.b\[0\]), but not those of a port bit.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [database_name $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [database_name $name]]
  }
  return $net
}

# =============================================================================
# Nets and places
# =============================================================================

# The kit's Liberty limit, which binds clock nets too
set fanout_limit 8

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net, an output port counted as one
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Joins a pin to a net, or frees it if the net is NULL. The 1.0 flow holds its
# port buffers and tie cells under dont_touch, which refuses any change to
# their pins, so the hold is lifted for the edit.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

proc center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Distance from a point to the nearest placed pin of a net
proc net_distance {net point} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set span [distance $point [center $inst]]
    if {$nearest eq "" || $span < $nearest} {
      set nearest $span
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set span [distance $point [list [$box xCenter] [$box yCenter]]]
    if {$nearest eq "" || $span < $nearest} {
      set nearest $span
    }
  }
  return $nearest
}

# Nearest of the nets that can take one more load; empty if none can
proc nearest_with_room {nets point limit} {
  set best ""
  set best_span ""
  foreach net $nets {
    if {[load_count $net] >= $limit} {
      continue
    }
    set span [net_distance $net $point]
    if {$span ne "" && ($best eq "" || $span < $best_span)} {
      set best $net
      set best_span $span
    }
  }
  list $best $best_span
}

# =============================================================================
# Clock trees
# =============================================================================

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Net of a clock_from, a port or the pin of a cell
proc clock_source {from} {
  set block [ord::get_db_block]
  if {[string first / $from] < 0} {
    set port [$block findBTerm $from]
    return [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  }
  set inst [find_inst [file dirname $from]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set pin [$inst findITerm [file tail $from]]
  expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}
}

# Port at the root of a clock net, back through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Nets of the tree below a clock net, through its buffers but no clock gate
proc tree_nets {source} {
  set nets {}
  set queue [list $source]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

# =============================================================================
# Record of the 1.0 layout
# =============================================================================

# The netlist step writes the untouched database's cells, with master and
# place, and nets, with their pins, so that later steps can tell new cells,
# moved cells and touched nets apart.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  lsort $pins
}

proc pin_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

# Nets made since a snapshot, or whose pins changed
proc changed_nets {snapshot} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc write_record {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach inst [$block getInsts] {
    puts $channel [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                     [$inst getOrient] [$inst getPlacementStatus]]
  }
  dict for {name pins} [pin_snapshot] {
    puts $channel [list net $name {*}$pins]
  }
  close $channel
}

proc read_record {file} {
  set ::base_cells [dict create]
  set ::base_nets  [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
      cell { dict set ::base_cells [lindex $line 1] [lrange $line 2 end] }
      net  { dict set ::base_nets [lindex $line 1] [lrange $line 2 end] }
    }
  }
  close $channel
  if {[dict size $::base_cells] == 0} {
    utl::error FLW 1101 "the record $file of the 1.0 layout holds no cells"
  }
}

# Cells that the ECO made, fill aside
proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::base_cells [$inst getName]] && ![is_fill $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Every 1.0 cell but fill stands where it stood, or was removed by the patch
proc check_base_placement {} {
  set block [ord::get_db_block]
  set removed [lmap name $::patch_removes {database_name $name}]
  set moved {}
  set lost {}
  dict for {name entry} $::base_cells {
    lassign $entry master x y orient
    if {[string match sg13g2_fill_* $master]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {$name ni $removed} {
        lappend lost $name
      }
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  if {[llength $lost] > 0} {
    utl::error FLW 1102 "[llength $lost] 1.0 cells are gone that the patch does not remove, such as [lindex $lost 0]"
  }
  if {[llength $moved] > 0} {
    utl::error FLW 1103 "[llength $moved] 1.0 cells moved, such as [lindex $moved 0]"
  }
}

# =============================================================================
# Placement of new cells
# =============================================================================

# Legalizes the given cells from where they stand. Every other cell is locked
# for the legalizer. The fill is taken out so that its sites count as free,
# and put back under its own names wherever no new cell now stands.
proc place_new_cells {cells} {
  if {[llength $cells] == 0} {
    return
  }
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }

  set fill {}
  set held {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
                      [$inst getPlacementStatus]]
    } elseif {![dict exists $moving $inst] && [$inst isPlaced]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  remove_fillers

  detailed_placement

  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }

  # Fill back, except where a new cell took its sites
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
    utl::error FLW 1104 "$faults placement faults after placing the new cells"
  }
  check_base_placement
  utl::info FLW 1105 "Placed [llength $cells] new cells; $given_way fill cells gave way"
}

# =============================================================================
# Routing of changed nets
# =============================================================================

# The wires of the given nets are taken off and the nets routed again with
# the 1.0 settings. The detailed router keeps every sound wire and may move
# neighbours to make way. Antennas that it leaves get diodes, at most three
# rounds, since each round reroutes what the diodes touch.
proc route_nets {nets} {
  set reports $::env(ECO_REPORTS)
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

  set diode ""
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        set diode [$master getName]
      }
    }
  }
  for {set round 1} {[check_antennas -report_file $reports/eco_antennas.rpt] > 0} {incr round} {
    if {$round > 3} {
      utl::error FLW 1106 "antenna violations left after three rounds of diodes"
    }
    set before [new_cells]
    repair_antennas $diode
    set diodes {}
    foreach inst [new_cells] {
      if {$inst ni $before} {
        lappend diodes $inst
      }
    }
    place_new_cells $diodes
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  }

  set report $reports/eco_route_drc.rpt
  if {![file exists $report] || [file size $report] > 0} {
    utl::error FLW 1107 "detailed routing left violations, listed in $report"
  }
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      utl::error FLW 1108 "[$net getName] has no wire after routing"
    }
  }
  utl::info FLW 1109 "Routed [llength $nets] nets again"
}
