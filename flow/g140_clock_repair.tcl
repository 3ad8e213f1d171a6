# -----------------------------------------------------------------------------
# g140_clock_repair.tcl    clock network of release 1.4, timing repair
# -----------------------------------------------------------------------------

source flow/lpb_clock_common.tcl
source flow/g140_clock_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Root buffers beside the clock pins
# =============================================================================

# The port's own driver reached the tree's root across half the die, so a
# strong buffer stands at each clock pin and drives that wire.
set core [$block getCoreArea]
foreach clock {clk hclk} {
  set port [$block findBTerm $clock]
  set port_box [$port getBBox]
  set x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax])}]
  set port_net [$port getNet]
  set root_loads [input_pins $port_net]
  set root [new_buffer ${clock}_root_buffer sg13g2_buf_16 $x $y $port_net $root_loads]
  utl::info FLW 1501 [format "%s beside the %s pin at (%.1f, %.1f) drives %d loads" [$root getName] $clock \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $root_loads]]
}

# =============================================================================
# SRAM clocks on the ungated tree
# =============================================================================

# Each bank's output registers sit behind the bank's own clock gate, which
# the SRAM clock must not follow. Each SRAM clock pin gets a buffer beside
# it, fed from the nearest net of the ungated tree that gives the lead over
# the bank's output registers. A net farther than the repeater span feeds
# through a repeater beside its nearest pin, so that it sees a short stub.
# Every pin of the chosen net, the feed's own input included, is then held
# to the edge aim with the others below.
set repeater_span [expr {$::env(LPB_SRAM_REPEATER_SPAN) * $dbu}]

# Nearest pin of a net to a cell, among those on the given side of a
# macro's edge (north: at or above y, south: at or below y)
proc nearest_pin {net inst {side ""} {edge 0}} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] - y
    if {($side eq "north" && $y < $edge) || ($side eq "south" && $y > $edge)} {
      continue
    }
    set distance [span [$iterm getInst] $inst]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $iterm]
    }
  }
  return $best
}

set tree [ungated_nets]
set number 0
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set clock_pin [$sram findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    utl::error FLW 1511 "[$sram getName]/A_CLK was not taken off before the clock tree"
  }
  regexp {u_(exp|stim)[01]_bank[01]} [$sram getName] bank

  set register_clocks {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [input_pins [$iterm getNet]] {
      if {[string match "*${bank}*dout_q*" [[$load getInst] getName]]} {
        lappend register_clocks [[$load getInst] findITerm CLK]
      }
    }
  }
  if {[llength $register_clocks] == 0} {
    utl::error FLW 1512 "[$sram getName] drives no output register"
  }

  lassign [center $sram] sram_x sram_y
  set pin_box [$clock_pin getBBox]
  set buffer [new_buffer [format "sram_clock_buffer_%d" $number] sg13g2_buf_4 [$pin_box xCenter] [$pin_box yCenter] \
                "" [list $clock_pin]]
  incr number

  # Only pins on the clock pin's side of the SRAM count, since a feed from
  # the far side crosses the macro
  set sram_box [$sram getBBox]
  if {[$pin_box yCenter] > [$sram_box yCenter]} {
    set side north
    set edge [$sram_box yMax]
  } else {
    set side south
    set edge [$sram_box yMin]
  }
  set near {}
  foreach candidate $tree {
    if {[llength [input_pins $candidate]] < $::load_limit} {
      set nearest [nearest_pin $candidate $buffer $side $edge]
      if {$nearest ne ""} {
        lappend near [list [lindex $nearest 0] $candidate]
      }
    }
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$::env(G140_SRAM_FEED_NETS) - 1}]]

  # The net that clocks the bank's output gate is tried first. It stands by
  # the output registers, and the gate and its subtree give it the lead.
  set gate_net [[lindex $register_clocks 0] getNet]
  while {[set driver [driver_of $gate_net]] ne "" && [[[$driver getInst] getMaster] findMTerm GCLK] eq "NULL"} {
    set gate_net [[[$driver getInst] findITerm A] getNet]
  }
  # Then the nets above it up to the root. The lead grows by a level at each
  # step, and so does the distance, which a repeater spans. A net that the
  # feed fills gives a load to a sibling below. These nets may stand across
  # the macro, which their Metal5 wires cross.
  if {$driver eq ""} {
    utl::error FLW 1541 "no clock gate drives the output registers of [$sram getName]"
  }
  set feed [[[$driver getInst] findITerm CLK] getNet]
  set first {}
  for {set level 0} {$level < 12 && $feed ne "" && $feed ne "NULL"} {incr level} {
    lappend first [list [lindex [nearest_pin $feed $buffer] 0] $feed]
    set above [driver_of $feed]
    set feed ""
    if {$above ne "" && [string match sg13g2_buf_* [[[$above getInst] getMaster] getName]]} {
      set feed [[[$above getInst] findITerm A] getNet]
    }
  }
  set near [concat $first $near]
  if {[llength $near] == 0} {
    utl::error FLW 1513 "no net of the ungated clk tree has room for the clock of [$sram getName]"
  }

  set chosen ""
  set best_lead ""
  set input [$buffer findITerm A]
  foreach candidate $near {
    lassign $candidate distance feed
    set repeater ""
    if {$distance > $repeater_span} {
      set nearest [nearest_pin $feed $buffer $side $edge]
      if {$nearest eq ""} {
        set nearest [nearest_pin $feed $buffer]
      }
      lassign $nearest - pin
      lassign [center [$pin getInst]] x y
      set repeater [new_buffer [next_name sram_feed_repeater] sg13g2_buf_4 $x $y $feed [list $input]]
      set feed_pin [$repeater findITerm A]
    } else {
      $input connect $feed
      set feed_pin $input
    }
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap iterm $register_clocks {arrival $iterm}]]
    set lead [expr {$earliest - [arrival $clock_pin]}]
    set sram_edge [edge_of $clock_pin]
    set trunk_edge [net_edge $feed]
    if {$best_lead eq "" || $lead > $best_lead} {
      set best_lead $lead
      set best_text [format "%s at %.3f ns, pin %.3f ns by %s" [[[lindex [lsort -command {apply {{a b} {
        expr {[arrival $a] < [arrival $b] ? -1 : 1}}}} $register_clocks] 0] getInst] getName] $earliest \
        [arrival $clock_pin] [$feed getName]]
    }
    if {$lead >= $::env(LP_SRAM_CLOCK_LEAD) && $sram_edge <= $::env(LP_SRAM_CLOCK_SLEW)} {
      set chosen [list $feed $distance $lead $sram_edge $trunk_edge $repeater]
      break
    }
    if {$repeater ne ""} {
      set stub [[$repeater findITerm X] getNet]
      $input disconnect
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $stub
    } else {
      $input disconnect
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 1514 [format "no net near %s clocks it early enough: %+.0f ps at best (%s)" [$sram getName] \
      [expr {1000 * $best_lead}] $best_text]
  }
  lassign $chosen feed distance lead sram_edge trunk_edge repeater
  utl::info FLW 1515 [format "%s/A_CLK from %s, %.0f um away%s, %+.0f ps before its earliest output register,\
    %.0f ps at the pin, %.0f ps on the feed net" [$sram getName] [$feed getName] [expr {$distance / double($dbu)}] \
    [expr {$repeater eq "" ? "" : " through [$repeater getName]"}] [expr {1000 * $lead}] [expr {1000 * $sram_edge}] \
    [expr {1000 * $trunk_edge}]]
}

# =============================================================================
# One load free on every clock net
# =============================================================================

# The tree builder fills some nets above the leaves to the kit's limit of
# eight. Such a net gives its load nearest to a sibling, a net driven from the
# same parent net with room, so that the load keeps its depth in the tree.
set given 0
set cloned 0

# A copy adds a load to its parent net, which is then judged again
for {set pass 1} {$pass <= 5} {incr pass} {
  set full 0
  foreach net [tree_nets] {
    if {[llength [input_pins $net]] > $::load_limit} {
      incr full
    }
  }
  if {$full == 0} {
    break
  }
  foreach net [tree_nets] {
    while {[llength [input_pins $net]] > $::load_limit} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 1517 "[$net getName] has [llength [input_pins $net]] loads and no buffer above it"
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set best ""
      foreach iterm [input_pins $parent] {
        set sibling [[$iterm getInst] findITerm X]
        if {$sibling eq "NULL" || [$sibling getNet] eq "NULL" || [$sibling getNet] eq $net} {
          continue
        }
        set sibling_net [$sibling getNet]
        if {[llength [input_pins $sibling_net]] >= $::load_limit} {
          continue
        }
        foreach load [input_pins $net] {
          set distance [span [$iterm getInst] [$load getInst]]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $load $sibling_net]
          }
        }
      }
      # Without a sibling with room, a copy of the driver from the same parent
      # takes half the loads, so that every load keeps its depth
      if {$best eq ""} {
        clone_driver $net
        incr cloned
        utl::info FLW 1539 "[$net getName] has no sibling net with room, so its driver is copied"
        continue
      }
      lassign $best distance load sibling_net
      $load disconnect
      $load connect $sibling_net
      incr given
      utl::info FLW 1519 [format "%s gives %s to %s, %.0f um away" [$net getName] \
        [[$load getInst] getName] [$sibling_net getName] [expr {$distance / double($dbu)}]]
    }
  }
}
foreach net [tree_nets] {
  if {[llength [input_pins $net]] > $::load_limit} {
    utl::error FLW 1540 "[$net getName] still has [llength [input_pins $net]] loads"
  }
}
utl::info FLW 1520 "$given loads moved to sibling nets and $cloned drivers copied; every clock net has at most $::load_limit loads"

# =============================================================================
# Trunk layers
# =============================================================================

# Trunk nets run on the upper signal layers, whose capacitance per um is
# lowest. Their resistance is that of the lower layers (0.44 ohm/um in the
# extraction), and the edges are set by the load, so no wider rule is used.
proc hold_trunk_layers {} {
  set trunks {}
  foreach net [tree_nets] {
    if {[is_trunk $net]} {
      lappend trunks [$net getName]
    }
  }
  set_net_routing -layers Metal4-Metal5 [get_nets $trunks]
  return [llength $trunks]
}
utl::info FLW 1526 "[hold_trunk_layers] trunk nets kept to Metal4 and Metal5"

# =============================================================================
# Clock net edges on global routes with the free load taken
# =============================================================================

# The placement's estimate read 1.3's long clock nets up to 40 % faster than
# the extraction did, so the edges are judged on a global route of the whole
# design, made again each round in full, since the stage's own global route
# will be made so and an incremental one saw some nets up to half as slow.
# A trunk net, one that a buffer drives and
# that drives two loads or more and no register, gets its free load for the
# estimate. Leaves keep theirs for a register and are judged as they stand,
# and so are the feeds of a single load, such as the nets of the clock
# gates, whose subtree buffers stand beside them, and the SRAM feeds. The routing
# layers and their full capacity are those of the global routing stage,
# whose own settings the flow clears in this stage.
set_routing_layers -signal $::env(LPB_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(LPB_ROUTING_LAYERS) 0.0

proc route_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Each round judges the nets twice, with the free loads and without them,
# since a net's route can change with its free load alone.
proc slow_nets {} {
  set edges [dict create]
  set loads [free_loads]
  route_estimate
  foreach net [tree_nets] {
    dict set edges $net [net_edge $net]
  }
  foreach load $loads {
    odb::dbInst_destroy $load
  }
  route_estimate
  set over {}
  foreach net [tree_nets] {
    set edge [net_edge $net]
    if {[dict exists $edges $net]} {
      set edge [expr {max($edge, [dict get $edges $net])}]
    }
    if {$edge > $::edge_aim} {
      lappend over [list $edge $net]
    }
  }
  return $over
}

proc drive_edges {rounds} {
  set resized 0
  set copies 0
  set repeaters 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [slow_nets]
    utl::info FLW 1521 [format "Round %d: %d clock nets over %.3f ns" $round [llength $over] $::edge_aim]
    if {[llength $over] == 0} {
      break
    }
    lassign [repair_edges $over] resized_now copies_now repeaters_now
    incr resized $resized_now
    incr copies $copies_now
    incr repeaters $repeaters_now
    hold_trunk_layers

    # A new cell may have landed on a macro or a full row; the next round
    # judges it where it will stand
    detailed_placement
  }
  foreach entry $over {
    utl::warn FLW 1523 [format "%s stays at %.3f ns after %d rounds" [[lindex $entry 1] getName] [lindex $entry 0] \
      $rounds]
  }
  utl::info FLW 1524 "$resized clock drivers resized, $copies copied and $repeaters repeaters added for the edge aim"
}

# The free load's full stub at the reach, 48 fF on the fitted figures, takes
# a drive-2 trunk buffer over the bound when nothing of the stub is shared,
# as the trial count reckons it, so trunk nets are driven by the spare leaf
# buffer's size at least.
set stronger 0
foreach net [tree_nets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_trunk $net] || [llength [real_loads $net]] < 2} {
    continue
  }
  set inst [$driver getInst]
  set size [lsearch $::buffer_sizes [[$inst getMaster] getName]]
  set least [lsearch $::buffer_sizes $::env(LPB_FREE_LOAD_CELL)]
  if {$size >= 0 && $size < $least} {
    $inst swapMaster [[ord::get_db] findMaster $::env(LPB_FREE_LOAD_CELL)]
    incr stronger
  }
}
utl::info FLW 1528 "$stronger trunk drivers raised to $::env(LPB_FREE_LOAD_CELL)"

detailed_placement
drive_edges 10
report_edges "without the free loads"

# =============================================================================
# Port registers
# =============================================================================

# Each group that the tree was built for is brought to the mean arrival of
# every port register of its clock, or later as group_target says, on full
# global routes. An early group
# gets a delay buffer ahead of its own buffer, the size whose estimate comes
# nearest the mean. A late group's buffer moves up to the net above its
# driver where that net has room, and is judged again in the next round.
set registers [port_registers]

# The aim of the groups of a clock: the mean of its port registers, or later
# where a register that no group holds would stand more than the margin
# after that mean, since such a register can be delayed but not advanced
proc group_target {registers clock grouped} {
  set target [port_mean $registers $clock]
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    if {[clock_of $clock_pin] ne $clock || [dict exists $grouped [$clock_pin getName]]} {
      continue
    }
    set target [expr {max($target, [late_arrival $clock_pin] - $::env(G140_PORT_LATE_MARGIN))}]
  }
  return $target
}

proc group_offset {group registers grouped} {
  set pins [group_registers $group]
  set clock [clock_of [lindex $pins 0]]
  set mean [expr {[tcl::mathop::+ {*}[lmap iterm $pins {late_arrival $iterm}]] / [llength $pins]}]
  list [expr {$mean - [group_target $registers $clock $grouped]}] $clock [llength $pins]
}

set groups {}
foreach inst [$block getInsts] {
  if {[string match port_group_* [$inst getName]]} {
    lappend groups $inst
  }
}
set grouped [dict create]
foreach group $groups {
  foreach iterm [group_registers $group] {
    dict set grouped [$iterm getName] 1
  }
}
set group_delays 0
set group_moves 0
set group_aim $::env(G140_PORT_GROUP_AIM)
for {set round 1} {$round <= 3} {incr round} {
  route_estimate
  set changed 0
  foreach group $groups {
    lassign [group_offset $group $registers $grouped] offset clock count
    if {abs($offset) <= $group_aim} {
      continue
    }
    set input [$group findITerm A]
    set feed [$input getNet]
    if {$offset > 0} {
      # Never above a gate, whose registers the group's are
      set driver [driver_of $feed]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[llength [input_pins $upper]] >= $::load_limit} {
        continue
      }
      $input disconnect
      $input connect $upper
      incr group_moves
      incr changed
      utl::info FLW 1572 [format "%s, %d %s registers %+.0f ps off their mean, moves up to %s" [$group getName] \
        $count $clock [expr {1000 * $offset}] [$upper getName]]
      continue
    }

    # Early: the delay buffer whose estimate comes nearest the mean
    lassign [center $group] x y
    set best ""
    foreach master $::env(G140_PORT_GROUP_DELAYS) {
      set delay [new_buffer [next_name port_group_delay] $master $x $y $feed {}]
      $input disconnect
      $input connect [[$delay findITerm X] getNet]
      estimate_parasitics -global_routing
      set after [lindex [group_offset $group $registers $grouped] 0]
      if {$best eq "" || abs($after) < abs([lindex $best 0])} {
        set best [list $after $master]
      }
      set stub [[$delay findITerm X] getNet]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $stub
    }
    lassign $best after master
    if {abs($after) >= abs($offset)} {
      continue
    }
    set delay [new_buffer [next_name port_group_delay] $master $x $y $feed {}]
    $input disconnect
    $input connect [[$delay findITerm X] getNet]
    incr group_delays
    incr changed
    utl::info FLW 1573 [format "%s, %d %s registers %+.0f ps off their mean, behind %s (%s), %+.0f ps" \
      [$group getName] $count $clock [expr {1000 * $offset}] [$delay getName] $master [expr {1000 * $after}]]
  }
  detailed_placement
  if {$changed == 0} {
    break
  }
}
utl::info FLW 1574 "$group_delays port group delay buffers added and $group_moves groups moved up"

# A port register that no group holds and that stands later than the aim
# after its clock's mean moves up its own subtree (raise_ports). These are
# the ends of the scan chains in gated subtrees, and the reset
# synchronizers.
route_estimate
utl::info FLW 1576 "[raise_ports $registers $grouped] port registers outside the groups moved up their subtrees"
detailed_placement

# Then the registers that no group holds, such as the chain ends of scan,
# in rounds on full global routes, each with the mean taken again. An early
# leaf of port registers gets a delay buffer, and no register moves, since a
# moved register loads the leaf it joins.
set delayed 0
set moved 0
for {set round 1} {$round <= $::env(G140_PORT_TRIM_ROUNDS)} {incr round} {
  route_estimate
  lassign [trim_ports $registers $::env(LPB_PORT_SKEW_AIM) 1 0] delayed_now moved_now
  incr delayed $delayed_now
  incr moved $moved_now
  detailed_placement
}
utl::info FLW 1535 "$delayed port clock delay buffers added and $moved port registers moved"
utl::info FLW 1538 "[remove_idle_cells] clock cells left with no load removed"

# The moved registers load their new leaves, which are judged again
drive_edges 4

# =============================================================================
# Tree held
# =============================================================================

# Timing repair would size the tree's buffers back to its own liking, so
# every cell that drives a clock net is held from here on.
set held 0
foreach net [tree_nets] {
  set driver [driver_of $net]
  if {$driver ne "" && [is_tree_cell [$driver getInst]]} {
    [$driver getInst] setDoNotTouch 1
    incr held
  }
}
utl::info FLW 1536 "$held clock tree cells held for timing repair"

# =============================================================================
# Port budgets
# =============================================================================

# The constraints are read again with the tree in place, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Timing repair at both corners
# =============================================================================

# The buffers on the ports are kept, because sign-off wants a buffer at each
# switching port and repair removed two of them on the scan inputs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

estimate_parasitics -placement
repair_timing_helper

# Rebuffering can leave a buffer over its load limit, which only a later
# design repair sees (321 fF against 300 at sign-off)
repair_design_helper
detailed_placement

set faults [check_placement -verbose]
if {$faults > 0} {
  utl::error FLW 1014 "$faults placement faults after timing repair"
}
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

route_estimate
report_edges "after timing repair"
