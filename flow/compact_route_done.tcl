# -----------------------------------------------------------------------------
# compact_route_done.tcl    port groups and hold on the routed layout
# -----------------------------------------------------------------------------

source flow/lpb_clock_common.tcl
source flow/g140_clock_common.tcl

# The global routes' estimates read some port registers' clocks 0.15 ns off
# the extraction, so the port registers are trimmed once more on the routed
# wires, extracted as sign-off extracts them: the kit's rules, sign-off's cut
# resistances and its capacitance factor for the slow corner. Early
# registers get delay buffers and late ones a stronger leaf driver. No
# register moves, since a moved one loads its new leaf and came out late
# again in run N3. Only the nets that change are routed again, and hold,
# which the trim moves (-0.018 ns in run N4), is repaired after it.
set tech [ord::get_db_tech]
set saved {}
foreach {layer ohms} $::env(LPB_RCX_CUTS) {
  set cut [$tech findLayer $layer]
  lappend saved $cut [$cut getResistance]
  $cut setResistance $ohms
}

# Extracted wires for both corners of the flow, each with its factor
proc extract_corners {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LPB_RCX_RULES)
  set raw $::env(RESULTS_DIR)/port_trim_raw.spef
  write_spef $raw
  foreach {corner scale} [list slow $::env(LPB_RCX_SLOW_SCALE) fast $::env(LPB_RCX_FAST_SCALE)] {
    set scaled $::env(RESULTS_DIR)/port_trim_$corner.spef
    set input [open $raw]
    set output [open $scaled w]
    set units 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $scale PF"
        incr units
      }
      puts $output $line
    }
    close $input
    close $output
    if {$units != 1} {
      utl::error FLW 1561 "found $units capacitance unit lines of 1 PF in $raw"
    }
    read_spef -corner $corner $scaled
  }
}

set registers [port_registers]

# Each port group whose registers the routed wires show off their clock's
# mean takes the clock feed that brings them nearest it. A late group, or
# its clock gate where the group hangs right below one, is fed from a net
# higher up the tree, past its delay buffers; an early one gets a delay
# buffer; the last delay buffer may also be sized. The mean is that of
# every register on the clock, which sign-off's port skew takes. In 2.0 the
# tree stage's estimates put the groups 0.3 ns early against that mean
# and the extraction 0.2 to 0.5 ns late (runs C2 to C4), so the groups are
# set here, on the extracted wires, in rounds each routed and extracted
# again. A candidate is timed with its new pin unwired.
set ::env(G140_PORT_MEAN) registers

proc group_mean_offset {group registers} {
  set pins [group_registers $group]
  set clock [clock_of [lindex $pins 0]]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
  expr {$mean - [port_mean $registers $clock]}
}

# Offset of the group with a pin fed from another net, the pin put back after
proc offset_fed {group registers pin net} {
  set inst [$pin getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  set after [group_mean_offset $group $registers]
  $pin disconnect
  $pin connect $old
  $inst setDoNotTouch $held
  return $after
}

proc feed_pin {pin net} {
  set inst [$pin getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $held
}

# Nets of the ungated trees that a buffer drives, with the buffer's place,
# from each clock port through buffers alone
proc ungated_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {clk hclk} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [input_pins $net] {
        set cell [$iterm getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          continue
        }
        set output [[$cell findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend found [list $output $port {*}[center $cell]]
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc trim_groups {registers masters aim} {
  set changed 0
  foreach group [[ord::get_db_block] getInsts] {
    if {![string match port_group_* [$group getName]] || [string match port_group_delay* [$group getName]]} {
      continue
    }
    set offset [group_mean_offset $group $registers]
    if {abs($offset) <= $aim} {
      continue
    }
    set input [$group findITerm A]
    set feed [$input getNet]
    set delay [[driver_of $feed] getInst]
    set behind [string match port_group_delay* [$delay getName]]
    set best [list $offset keep {} {}]

    # Late: the group's input, or the clock pin of the gate right above it,
    # fed from a net further up, through buffers only and where it has room
    if {$offset > 0} {
      set pin $input
      set net $feed
      set driver [driver_of $net]
      if {$driver ne "" && [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        set pin [[$driver getInst] findITerm CLK]
        set net [$pin getNet]
      }
      set start $net
      for {set level 0} {$level < 4} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {[llength [input_pins $net]] >= $::load_limit} {
          continue
        }
        set after [offset_fed $group $registers $pin $net]
        if {abs($after) < abs([lindex $best 0])} {
          set best [list $after feed $pin $net]
        }
      }

      # Still late: any net of the ungated tree of the same clock with room,
      # within the reach, where the pin stands on that tree itself, so that
      # no gate is passed
      set nets [ungated_nets]
      set ungated [expr {[lsearch -exact -index 0 $nets $start] >= 0}]
      if {abs([lindex $best 0]) > $aim && $ungated} {
        set clock [clock_of [lindex [group_registers $group] 0]]
        lassign [center [$pin getInst]] x y
        set reach [expr {$::env(COMPACT_FEED_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
        # A net's own arrival, against that of the pin's net, foretells the
        # offset, and the five best foretold are timed
        set here [late_arrival [driver_of $start]]
        set foretold {}
        foreach entry $nets {
          lassign $entry net port nx ny
          if {$port ne $clock || $net eq $start || abs($nx - $x) + abs($ny - $y) > $reach
              || [llength [input_pins $net]] >= $::load_limit} {
            continue
          }
          lappend foretold [list [expr {abs($offset + [late_arrival [driver_of $net]] - $here)}] $net]
        }
        foreach entry [lrange [lsort -real -index 0 $foretold] 0 4] {
          set net [lindex $entry 1]
          set after [offset_fed $group $registers $pin $net]
          if {abs($after) < abs([lindex $best 0])} {
            set best [list $after feed $pin $net]
          }
        }
      }
    }

    # The last delay buffer sized
    if {$behind} {
      set original [[$delay getMaster] getName]
      $delay setDoNotTouch 0
      foreach master $masters {
        if {$master eq $original} {
          continue
        }
        replace_cell [$delay getName] $master
        set after [group_mean_offset $group $registers]
        if {abs($after) < abs([lindex $best 0])} {
          set best [list $after size $master {}]
        }
      }
      replace_cell [$delay getName] $original
      $delay setDoNotTouch 1
    }

    # Early: a delay buffer added in front of the group buffer
    if {$offset < 0} {
      $group setDoNotTouch 0
      lassign [center $group] x y
      foreach master $masters {
        set buffer [new_buffer [next_name port_group_delay] $master $x $y $feed [list $input]]
        set after [group_mean_offset $group $registers]
        if {abs($after) < abs([lindex $best 0])} {
          set best [list $after add $master {}]
        }
        set stub [[$buffer findITerm X] getNet]
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $stub
      }
      $group setDoNotTouch 1
    }

    lassign $best after action choice net
    switch $action {
      keep {
        continue
      }
      feed {
        feed_pin $choice $net
        set text "[[$choice getInst] getName] fed from [$net getName]"
      }
      size {
        $delay setDoNotTouch 0
        replace_cell [$delay getName] $choice
        $delay setDoNotTouch 1
        set text "[$delay getName] sized to $choice"
      }
      add {
        $group setDoNotTouch 0
        lassign [center $group] x y
        set buffer [new_buffer [next_name port_group_delay] $choice $x $y $feed [list $input]]
        $group setDoNotTouch 1
        set text "behind [$buffer getName] ($choice)"
      }
    }
    incr changed
    utl::info FLW 1581 [format "%s, %+.0f ps off the mean on the routed wires, %s, about %+.0f ps" \
      [$group getName] [expr {1000 * $offset}] $text [expr {1000 * $after}]]
  }
  return $changed
}

for {set round 1} {$round <= $::env(COMPACT_GROUP_ROUNDS)} {incr round} {
  extract_corners
  global_route -start_incremental
  set trimmed [trim_groups $registers $::env(G140_PORT_GROUP_DELAYS) $::env(G140_PORT_GROUP_AIM)]
  set removed [remove_idle_cells]
  detailed_placement
  global_route -end_incremental
  utl::info FLW 1582 "Round $round: $trimmed port groups trimmed on the routed wires, $removed idle cells removed"
  if {$trimmed == 0} {
    break
  }
  set arguments [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_groups.rpt {*}$arguments
}

# Port registers outside the groups that the routed wires show late move up
# their subtrees, early ones get a delay buffer, and the nets they leave and
# join are routed again
extract_corners
global_route -start_incremental
set raised [raise_ports $registers [grouped_pins]]
set delayed [delay_ports $registers [grouped_pins] $::env(G140_PORT_EARLY_CELLS)]
set removed [remove_idle_cells]
detailed_placement
global_route -end_incremental
utl::info FLW 1563 "$raised port registers outside the groups moved up on the routed wires and $delayed delay\
  buffers added, $removed idle cells removed"
if {$raised + $delayed > 0} {
  set arguments [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_raise.rpt {*}$arguments
}

for {set round 1} {$round <= $::env(G140_ROUTE_TRIM_ROUNDS)} {incr round} {
  extract_corners
  global_route -start_incremental
  lassign [trim_ports $registers $::env(LPB_PORT_SKEW_AIM) 1 0] delayed moved
  set removed [remove_idle_cells]
  detailed_placement
  global_route -end_incremental
  utl::info FLW 1562 "Round $round on the routed wires: $delayed clock cells added, $moved registers moved,\
    $removed idle cells removed"
  if {$delayed + $moved == 0} {
    break
  }
  set arguments [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_ports.rpt {*}$arguments
}

# Hold, which the trim moved, repaired on the extracted wires, the changed
# nets routed again
extract_corners
global_route -start_incremental
repair_timing -hold -hold_margin $::env(LPB_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
set arguments [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt {*}$arguments

# The offsets and slack as they end, with no change made
extract_corners
trim_ports $registers 1000.0 0
report_worst_slack -min
report_worst_slack -max

foreach {cut ohms} $saved {
  $cut setResistance $ohms
}
