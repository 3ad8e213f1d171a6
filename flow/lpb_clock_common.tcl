# -----------------------------------------------------------------------------
# lpb_clock_common.tcl    clock network procedures of release 1.3.1
# -----------------------------------------------------------------------------

# A clock net keeps one load free below the kit's fanout limit of 8, so that
# a later metal-only change can join a register or a spare leaf buffer.
set ::load_limit 7

# Edge aim of every clock net in ns at the slow corner, against the bound of
# 0.25 ns on the final layout
set ::edge_aim $::env(LPB_CLOCK_EDGE_AIM)

# The free load: the spare leaf buffer's input at the spare flop's clk reach
set ::free_load_master [[ord::get_db] findMaster $::env(LPB_FREE_LOAD_CELL)]
set channel [open $::env(LP_SPARE_REACH)]
set reach_table [read $channel]
close $channel
if {![regexp -line {^dff\s+clk\s+([0-9.]+)\s*$} $reach_table -> reach]} {
  utl::error FLW 1500 "no clk reach of the dff kind in $::env(LP_SPARE_REACH)"
}
set ::free_load_reach [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]

set ::buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driven_by_buffer {net} {
  set driver [driver_of $net]
  expr {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]}
}

proc edge_of {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc net_edge {net} {
  set worst 0.0
  foreach iterm [input_pins $net] {
    set worst [expr {max($worst, [edge_of $iterm])}]
  }
  return $worst
}

proc arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Late arrival, at the slow corner where both corners are loaded
proc late_arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

proc center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc span {inst_a inst_b} {
  lassign [center $inst_a] xa ya
  lassign [center $inst_b] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc is_tree_cell {inst} {
  set master [$inst getMaster]
  expr {[string match sg13g2_buf_* [$master getName]] || [$master findMTerm GCLK] ne "NULL"}
}

# Nets of the clk and hclk networks, from each port through buffers and gates
proc tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk hclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set nets {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [input_pins $net] {
      set cell [$iterm getInst]
      if {[is_tree_cell $cell]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Nets of the clk tree ahead of every clock gate
proc ungated_nets {} {
  set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
  set nets {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [input_pins $net] {
      set cell [$iterm getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend queue [[$cell findITerm X] getNet]
      }
    }
  }
  return $nets
}

# A placed buffer on a net of its own, driving the given load pins
proc new_buffer {name master x y input_net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] \
    [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm X] connect $net
  if {$input_net ne ""} {
    [$buffer findITerm A] connect $input_net
  }
  return $buffer
}

# First free name of a kind, so that the stages' cells never clash
proc next_name {kind} {
  set block [ord::get_db_block]
  for {set number 1} {[$block findInst ${kind}_$number] ne "NULL"} {incr number} {
  }
  return ${kind}_$number
}

# =============================================================================
# Edges
# =============================================================================

# A trunk net, one that a buffer drives and that drives two loads or more
# and no register, gets its free load for the estimate: the spare leaf
# buffer's input placed at the reach from its driver, toward the die's middle along x or y or else away from it, where
# no macro or its halo stands, since a spare never stands there. Leaves keep theirs for a register and are
# judged as they stand. A net over the aim first takes a stronger driver. A
# net whose driver is already the strongest, or a gate, hands its farthest
# group of loads to a repeater: at their centroid, or halfway there where
# the group lies farther from the driver than twice its own radius.
proc is_trunk {net} {
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {![is_tree_cell $inst] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Load pins of a net that are real, the free loads of the estimate aside
proc real_loads {net} {
  set pins {}
  foreach iterm [input_pins $net] {
    if {![string match free_load_* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc has_free_load {net} {
  foreach iterm [input_pins $net] {
    if {[string match free_load_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc free_loads {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set halo [expr {10 * [$block getDbUnitsPerMicron]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set loads {}
  foreach net [tree_nets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || ![is_trunk $net]
        || [llength [real_loads $net]] < 2 || [has_free_load $net]} {
      continue
    }
    lassign [center [$driver getInst]] x y
    set step_x [expr {$x < $middle_x ? $::free_load_reach : -$::free_load_reach}]
    set step_y [expr {$y < $middle_y ? $::free_load_reach : -$::free_load_reach}]
    set place ""
    foreach {dx dy} [list $step_x 0 0 $step_y [expr {-$step_x}] 0 0 [expr {-$step_y}]] {
      set load_x [expr {$x + $dx}]
      set load_y [expr {$y + $dy}]
      if {$load_x < [$core xMin] || $load_x > [$core xMax] || $load_y < [$core yMin] || $load_y > [$core yMax]} {
        continue
      }
      set clear 1
      foreach box $macros {
        lassign $box lx ly ux uy
        if {$load_x >= $lx && $load_x <= $ux && $load_y >= $ly && $load_y <= $uy} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set place [list $load_x $load_y]
        break
      }
    }
    if {$place eq ""} {
      set place [list $x $y]
    }
    set load [odb::dbInst_create $block $::free_load_master [next_name free_load]]
    $load setLocation {*}$place
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
    lappend loads $load
  }
  return $loads
}

proc repeater_for {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver_inst [[driver_of $net] getInst]
  set loads [lsort -real -decreasing -index 0 [lmap iterm [real_loads $net] {
    list [span $driver_inst [$iterm getInst]] $iterm}]]
  set far_load [lindex $loads 0 1]
  set group {}
  foreach entry $loads {
    set iterm [lindex $entry 1]
    if {[span [$far_load getInst] [$iterm getInst]] <= 250 * $dbu} {
      lappend group $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $group {
    lassign [center [$iterm getInst]] gx gy
    incr x $gx
    incr y $gy
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set radius 0
  foreach iterm $group {
    lassign [center [$iterm getInst]] gx gy
    set radius [expr {max($radius, abs($gx - $x) + abs($gy - $y))}]
  }
  lassign [center $driver_inst] dx dy
  if {abs($dx - $x) + abs($dy - $y) > 2 * $radius} {
    set x [expr {($dx + $x) / 2}]
    set y [expr {($dy + $y) / 2}]
  }
  new_buffer [next_name clock_repeater] sg13g2_buf_8 $x $y $net $group
}

# =============================================================================
# Port registers
# =============================================================================

# Port skew counts every register on a port path: capture, transmit, both
# fill streams, fill ready, the reset synchronizer, the AHB side and, in
# shift, the scan chains' ends. They are found as in func mode, with
# scan_en and test_mode held low, since the flow leaves both free and the
# reset bypass of test mode would reach every register. The small ungated control groups of the
# south edge come off the tree a level or two above the gated data groups,
# so they are early by up to 0.2 ns. Each group of early registers on one
# leaf gets a delay buffer before its clock pins, and a late register moves
# one level up, to the net that drives its leaf, where that has room nearby.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk hclk scan_en test_mode}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -endpoints_only]
    } else {
      set found [get_fanin -to $port -startpoints_only]
    }
    foreach pin $found {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        continue
      }
      dict set registers [$inst getName] $inst
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  return [dict values $registers]
}

proc clock_of {iterm} {
  get_full_name [lindex [get_property [get_pins [$iterm getName]] clocks] 0]
}


# A copy of a net's buffer driving the half of its loads farther along the
# net's longer side, from the same input net, so that the loads keep their
# depth and arrival. Each of the two buffers moves halfway from the first
# buffer's place to its half's centroid, so that the input net grows by no
# more than the halves shrink.
proc clone_driver {net} {
  set driver [[driver_of $net] getInst]
  set loads [real_loads $net]
  set xs [lmap iterm $loads {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [center [$iterm getInst]] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [center [$iterm getInst]] $index]}]]
  set half [expr {[llength $sorted] / 2}]
  set near [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set far [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  set group_center {apply {{pins} {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [center [$pin getInst]] px py
      incr x $px
      incr y $py
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  }}}
  lassign [center $driver] driver_x driver_y
  lassign [{*}$group_center $far] x y
  set copy [new_buffer [next_name clock_copy] [[$driver getMaster] getName] [expr {($x + $driver_x) / 2}] \
              [expr {($y + $driver_y) / 2}] [[$driver findITerm A] getNet] $far]
  lassign [{*}$group_center $near] x y
  set master [$driver getMaster]
  $driver setLocation [expr {($x + $driver_x) / 2 - [$master getWidth] / 2}] \
    [expr {($y + $driver_y) / 2 - [$master getHeight] / 2}]
  return $copy
}

# One round of edge repair on the nets given as {edge net} pairs: a stronger
# driver where there is one, else a copy of the driver where its input net
# has room and a buffer drives it, else a repeater for the farthest loads. A
# gate or a port would drive the copy's long input wire too weakly.
proc repair_edges {over} {
  set resized 0
  set copies 0
  set repeaters 0
  foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry edge net
    set driver [driver_of $net]
    if {$driver eq ""} {
      utl::error FLW 1525 [format "%s at %.3f ns is driven by a port" [$net getName] $edge]
    }
    set inst [$driver getInst]
    set size [lsearch $::buffer_sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $::buffer_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::buffer_sizes [expr {$size + 1}]]]
      incr resized
    } elseif {$size >= 0 && [llength [real_loads $net]] > 1 && [driven_by_buffer [[$inst findITerm A] getNet]]
              && [llength [real_loads [[$inst findITerm A] getNet]]] < $::load_limit} {
      set copy [clone_driver $net]
      incr copies
      utl::info FLW 1527 [format "%s at %.3f ns shares its loads with %s" [$net getName] $edge [$copy getName]]
    } else {
      set repeater [repeater_for $net]
      incr repeaters
      utl::info FLW 1522 [format "%s at %.3f ns hands loads to %s" [$net getName] $edge [$repeater getName]]
    }
  }
  list $resized $copies $repeaters
}

# The clock gate whose subtree holds a net, or the port at the root
proc domain_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return root
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Port register trimming on late arrivals, which are the slow corner's. A
# register off the mean by more than the aim moves to a leaf of the same
# gate's subtree with room, within 120 um, whose registers are clocked
# within 80 % of the aim of the mean, and never leaves its gate. Where cells
# may be added, an early register with no such leaf gets a delay buffer with
# the others of its leaf, and a late one a leaf buffer fed from higher up.
proc trim_ports {registers aim add_cells {moves 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set port_pins [dict create]
  foreach register $registers {
    dict set port_pins [[$register findITerm CLK] getName] 1
  }

  # Leaves: the mean arrival of their registers, their gate and their room
  set leaves {}
  foreach net [tree_nets] {
    set arrivals {}
    foreach iterm [real_loads $net] {
      set inst [$iterm getInst]
      if {![is_tree_cell $inst] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
        lappend arrivals [late_arrival $iterm]
      }
    }
    if {[llength $arrivals] > 0} {
      lappend leaves [list $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [domain_of $net] \
                        [llength [real_loads $net]]]
    }
  }

  set moved 0
  set delayed 0
  foreach clock {clk hclk} {
    set arrivals {}
    foreach register $registers {
      set clock_pin [$register findITerm CLK]
      if {[clock_of $clock_pin] eq $clock} {
        lappend arrivals [list $clock_pin [late_arrival $clock_pin]]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set offsets [lmap entry $arrivals {expr {[lindex $entry 1] - $mean}}]
    utl::info FLW 1531 [format "%d %s port registers, mean %.3f ns, from %+.3f to %+.3f ns" [llength $arrivals] \
      $clock $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

    set early [dict create]
    set late [dict create]
    set faster [dict create]
    foreach entry $arrivals {
      lassign $entry clock_pin time
      if {abs($time - $mean) <= $aim} {
        continue
      }
      set register [$clock_pin getInst]
      set domain [domain_of [$clock_pin getNet]]
      set best ""
      for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] leaf leaf_time leaf_domain loads
        if {$leaf_domain ne $domain || $loads >= $::load_limit || abs($leaf_time - $mean) > 0.8 * $aim
            || $leaf eq [$clock_pin getNet]} {
          continue
        }
        set distance [span [[driver_of $leaf] getInst] $register]
        foreach iterm [real_loads $leaf] {
          set distance [expr {min($distance, [span [$iterm getInst] $register])}]
        }
        if {$distance <= 120 * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $index]
        }
      }
      if {$best ne "" && $moves} {
        lassign $best distance index
        lassign [lindex $leaves $index] leaf leaf_time leaf_domain loads
        $clock_pin disconnect
        $clock_pin connect $leaf
        lset leaves $index 3 [expr {$loads + 1}]
        incr moved
        utl::info FLW 1534 [format "%s, %+.0f ps off the mean, moves to %s, %.0f um away" [$register getName] \
          [expr {1000 * ($time - $mean)}] [$leaf getName] [expr {$distance / double($dbu)}]]
      } elseif {!$add_cells} {
        utl::warn FLW 1533 [format "%s is %+.0f ps off the mean and has no leaf nearby nearer it" [$register getName] \
          [expr {1000 * ($time - $mean)}]]
      } elseif {$time < $mean} {
        dict lappend early [$clock_pin getNet] [list $clock_pin [expr {$mean - $time}]]
      } elseif {$moves} {
        dict lappend late [$clock_pin getNet] $clock_pin
      } else {
        dict set faster [$clock_pin getNet] 1
      }
    }

    # Up to three late registers of one leaf with no leaf to move to get a
    # leaf buffer of their own, fed from the net two levels above theirs,
    # which skips one buffer of the way. A larger group would load that net
    # with a leaf's worth of wire.
    dict for {net pins} $late {
      set feed ""
      set driver [driver_of $net]
      if {$driver ne "" && [is_tree_cell [$driver getInst]] && [llength $pins] <= 3} {
        set parent [[[$driver getInst] findITerm A] getNet]
        set parent_driver [driver_of $parent]
        if {$parent_driver ne "" && [string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]]} {
          set grandparent [[[$parent_driver getInst] findITerm A] getNet]
          if {[llength [real_loads $grandparent]] < $::load_limit} {
            set feed $grandparent
          }
        }
      }
      if {$feed eq ""} {
        foreach pin $pins {
          utl::warn FLW 1533 "[[$pin getInst] getName] is late and has no leaf nearby nearer the mean"
        }
        continue
      }
      set x 0
      set y 0
      foreach pin $pins {
        lassign [center [$pin getInst]] px py
        incr x $px
        incr y $py
      }
      set buffer [new_buffer [next_name port_clock_leaf] sg13g2_buf_4 [expr {$x / [llength $pins]}] \
                    [expr {$y / [llength $pins]}] $feed $pins]
      incr delayed
      utl::info FLW 1537 "[llength $pins] late port registers on [$net getName] get [$buffer getName] from [$feed getName]"
    }

    # Where registers may not move, a late one's leaf driver takes the next
    # size up to drive 8, which is no new cell. A delay buffer of the trim is
    # left as it is, since the leaf it feeds was early.
    foreach net [dict keys $faster] {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set size [lsearch $::buffer_sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [lsearch $::buffer_sizes sg13g2_buf_8] && ![string match port_clock_* [$inst getName]]} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [lindex $::buffer_sizes [expr {$size + 1}]]]
        $inst setDoNotTouch $held
        incr delayed
        utl::info FLW 1539 "[$inst getName] drives late port registers and takes [[$inst getMaster] getName]"
      }
    }

    # One buffer gives about 0.08 ns at the slow corner; a leaf's registers
    # early by more than 0.12 ns get two in a row
    dict for {net entries} $early {
      set pins [lmap entry $entries {lindex $entry 0}]
      set deficit [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
      set x 0
      set y 0
      foreach pin $pins {
        lassign [center [$pin getInst]] px py
        incr x $px
        incr y $py
      }
      set x [expr {$x / [llength $pins]}]
      set y [expr {$y / [llength $pins]}]
      set buffer [new_buffer [next_name port_clock_delay] sg13g2_buf_4 $x $y $net $pins]
      incr delayed
      if {$deficit > 0.12} {
        set second [new_buffer [next_name port_clock_delay] sg13g2_buf_2 $x $y $net [list [$buffer findITerm A]]]
        incr delayed
      }
      utl::info FLW 1532 [format "%d port registers on %s, %.0f ps early, behind %s" [llength $pins] [$net getName] \
        [expr {1000 * $deficit}] [$buffer getName]]
    }
  }
  list $delayed $moved
}

# The five slowest clock nets as the last estimate gives them
proc report_edges {label} {
  set rows {}
  foreach net [tree_nets] {
    lappend rows [list [net_edge $net] $net]
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
    lassign $row edge net
    set driver [driver_of $net]
    utl::info FLW 1551 [format "%s: %s at %.3f ns, driven by %s" $label [$net getName] $edge \
      [expr {$driver eq "" ? "a port" : [[[$driver getInst] getMaster] getName]}]]
  }
}

# Clock cells left with no load by the moves, which draw power for nothing
# and leave a clock net without wires
proc remove_idle_cells {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach net [tree_nets] {
      set driver [driver_of $net]
      if {$driver eq "" || [llength [input_pins $net]] > 0 || ![is_tree_cell [$driver getInst]]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        continue
      }
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
      break
    }
  }
  return $removed
}
