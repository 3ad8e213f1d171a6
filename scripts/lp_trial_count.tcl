# -----------------------------------------------------------------------------
# lp_trial_count.tcl    trial metal-only count per region and clock
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl
source scripts/spare_cells.tcl
source scripts/lp_common.tcl

set block [load_layout]

# =============================================================================
# Reach by kind and clock
# =============================================================================

set clocks $::env(TRIAL_CLOCKS)
set reach [dict create]
if {[catch {open $::env(TRIAL_REACH)} channel]} {
  utl::error FLW 1411 "trial count: $channel"
}
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]] || [lindex $line 2] <= 0} {
    utl::error FLW 1412 "trial count: line $number of $::env(TRIAL_REACH) is not KIND CLOCK UM: $line"
  }
  lassign $line kind clock distance
  dict set reach $kind $clock $distance
}
close $channel
foreach kind {dff clkbuf buf} {
  foreach clock $clocks {
    if {![dict exists $reach $kind $clock]} {
      utl::error FLW 1413 "trial count: no reach for $kind on $clock in $::env(TRIAL_REACH)"
    }
  }
}

# =============================================================================
# Clock nets, reset and scan-enable nets
# =============================================================================

# Each net as {name loads places}
proc net_entry {net} {
  list [$net getName] [load_count $net] [net_places $net]
}

proc is_tied {net} {
  if {$net eq "NULL" || [is_spare_tie_net $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
    }
  }
  expr {[llength [$net getBTerms]] == 0}
}

set tree_nets [dict create]
set leaf_nets [dict create]
foreach clock $clocks {
  if {[catch {clock_tree_nets $block $clock} nets]} {
    utl::error FLW 1414 "trial count: $nets"
  }
  dict set tree_nets $clock [lmap net $nets {net_entry $net}]
  dict set leaf_nets $clock [lmap net $nets {
    if {![is_leaf $net]} continue
    net_entry $net
  }]
}

# Untied nets on the reset and scan-enable pins of each clock's registers
set registers [design_registers $block]
set control_nets [dict create]
foreach register $registers {
  lassign $register name clock
  set inst [$block findInst $name]
  foreach {role pin} {reset RESET_B scan SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && ![is_tied [$iterm getNet]]} {
      dict set control_nets $clock $role [$iterm getNet] 1
    }
  }
}
foreach clock $clocks {
  foreach role {reset scan} {
    set nets {}
    if {[dict exists $control_nets $clock $role]} {
      set nets [lmap net [dict keys [dict get $control_nets $clock $role]] {net_entry $net}]
    }
    dict set control_nets $clock $role $nets
  }
}

# =============================================================================
# Trial per region and clock
# =============================================================================

# A new register of a clock is put where the register nearest the region's
# centre lies, and needs the following within its clock's reach of that place:
#   an unused spare flop (flop reach)
#   a leaf of its clock with at most 6 loads, or else an unused spare leaf
#   buffer whose own leaf buffer reach holds a net of that clock's tree with
#   at most 6 loads (leaf buffer reach)
#   a reset net and a scan-enable net of its clock's registers with at most
#   7 loads, or else an unused spare buffer (buffer reach)
# A clock net that takes one more load then keeps one free below the fanout
# limit of 8, as the 1.3 tree does. A full reset or scan-enable net is split
# by the spare buffer, which needs no room on it. Each row is a change of its
# own, so no spare or load is held from one row to the next.
set limit $::env(TRIAL_FANOUT_LIMIT)
set clock_bound [expr {$limit - 1}]
set spares [spare_places $block]
foreach kind {dff clkbuf buf} {
  if {![dict exists $spares $kind]} {
    dict set spares $kind {}
  }
}
set regions [layout_regions $block]

proc shown {span} {
  format %.0f $span
}

set rows {}
set shortfalls {}
set absent {}
dict for {region box} $regions {
  foreach clock $clocks {
    set register [central_register $registers $clock $box]
    if {[llength $register] == 0} {
      lappend rows [list $region $clock - - - - - "no register of this clock"]
      if {$clock ni $::env(TRIAL_SPARSE_CLOCKS)} {
        lappend absent "$region $clock"
      }
      continue
    }
    lassign $register name - x y
    set short {}

    set flop_reach [dict get $reach dff $clock]
    lassign [nearest_place $x $y [dict get $spares dff]] span cluster
    if {$span ne "" && $span <= $flop_reach} {
      set flop [shown $span]
    } else {
      set flop none
      lappend short "no unused dff spare within $flop_reach um"
    }

    set buffer_reach [dict get $reach clkbuf $clock]
    set leaf [nearest_with_room $x $y [dict get $leaf_nets $clock] $clock_bound]
    if {[llength $leaf] > 0 && [lindex $leaf 0] <= $buffer_reach} {
      set join "leaf [shown [lindex $leaf 0]] ([lindex $leaf 2])"
    } else {
      set join none
      foreach place [lsort -real -index 0 [lmap place [dict get $spares clkbuf] {
        lassign $place spare_x spare_y
        list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $spare_x $spare_y
      }]] {
        lassign $place span spare_x spare_y
        if {$span > $buffer_reach} {
          break
        }
        set feed [nearest_with_room $spare_x $spare_y [dict get $tree_nets $clock] $clock_bound]
        if {[llength $feed] > 0 && [lindex $feed 0] <= $buffer_reach} {
          set join "clkbuf [shown $span], net [shown [lindex $feed 0]] ([lindex $feed 2])"
          break
        }
      }
      if {$join eq "none"} {
        lappend short "no $clock leaf with room, nor a spare clkbuf with a fed net, within $buffer_reach um"
      }
    }

    set control {}
    set buf_reach [dict get $reach buf $clock]
    foreach role {reset scan} {
      set net [nearest_with_room $x $y [dict get $control_nets $clock $role] $limit]
      lassign [nearest_place $x $y [dict get $spares buf]] span
      if {[llength $net] > 0 && [lindex $net 0] <= $buf_reach} {
        lappend control "net [shown [lindex $net 0]] ([lindex $net 2])"
      } elseif {$span ne "" && $span <= $buf_reach} {
        lappend control "buf [shown $span]"
      } else {
        lappend control none
        lappend short "no $role net with room, nor a spare buf, within $buf_reach um"
      }
    }

    set verdict [expr {[llength $short] == 0 ? "PASS" : "FAIL"}]
    lappend rows [list $region $clock $name $flop $join {*}$control $verdict]
    foreach text $short {
      lappend shortfalls "$region $clock: $text"
    }
  }
}

# =============================================================================
# Report
# =============================================================================

puts "reach um by clock:"
foreach kind {dff clkbuf buf} {
  puts [format "  %-7s %s" $kind [join [lmap clock $clocks {format "%s %s" $clock [dict get $reach $kind $clock]}] ", "]]
}
foreach clock $clocks {
  set leaves [dict get $leaf_nets $clock]
  set room 0
  foreach entry $leaves {
    if {[lindex $entry 1] < $clock_bound} {
      incr room
    }
  }
  puts [format "%-5s leaves with at most %d loads: %d of %d" $clock [expr {$clock_bound - 1}] $room [llength $leaves]]
}
puts "distances in um, loads of the net found in parentheses\n"
set layout "%-13s %-5s %5s  %-28s %-12s %-12s %-7s %s"
puts [format $layout region clock flop "clock join" reset "scan enable" result register]
foreach row $rows {
  lassign $row region clock name flop join reset scan verdict
  if {$name eq "-"} {
    puts [format "%-13s %-5s %s" $region $clock $verdict]
  } else {
    puts [format $layout $region $clock $flop $join $reset $scan $verdict $name]
  }
}

foreach text $shortfalls {
  puts "SHORT: $text"
}
foreach text $absent {
  puts "SHORT: $text: no register of this clock"
}
if {[llength $shortfalls] + [llength $absent] > 0} {
  utl::error FLW 1415 "trial count failed on [expr {[llength $shortfalls] + [llength $absent]}] items"
}
puts "trial count passed on [dict size $regions] regions and clocks [join $clocks {, }]"
