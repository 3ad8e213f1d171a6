# -----------------------------------------------------------------------------
# metal_assign.tcl    patch cells onto spares, and their logic pins joined
# -----------------------------------------------------------------------------

source flow/metal_common.tcl
read_record $::env(ECO_RECORD)
read_reach $::env(SPARE_REACH_FILE)
spare_inventory

# Each cell may take only the spares that the count held within the reach of
# its kind and clock
spare_spans [logic_points]
set clocks [patch_clocks]
set candidates [dict create]
dict for {index clock} $clocks {
  dict set candidates $index [spares_within [patch_kind [lindex $patch_cells $index]] $clock]
}

# =============================================================================
# Places of the patch's pins
# =============================================================================

# Pins of each new net: patch cells by index, and layout cells whose pins the
# patch moves onto it
set members [dict create]
set fixed_members [dict create]
set cells {}
foreach cell $patch_cells {
  lappend cells $cell
}
for {set index 0} {$index < [llength $cells]} {incr index} {
  dict for {pin ref} [dict get [lindex $cells $index] pins] {
    if {[lindex $ref 0] eq "new"} {
      dict lappend members [lindex $ref 1] $index
    }
  }
}
foreach change $patch_reconnects {
  set ref [dict get $change to]
  if {[lindex $ref 0] eq "new"} {
    dict lappend fixed_members [lindex $ref 1] [center [find_inst [dict get $change inst]]]
  }
}

set anchors [dict create]
for {set index 0} {$index < [llength $cells]} {incr index} {
  set cell [lindex $cells $index]
  if {[dict get $cell role] eq "register"} {
    set near [siblings [dict get $cell name]]
    if {[llength $near] == 0} {
      utl::error FLW 1321 "no register of the layout shares a name with [dict get $cell name]"
    }
    dict set anchors $index [lmap inst $near {center $inst}]
  }
}

# Distance from a place to a layout net, kept, since the search asks often
set net_spans [dict create]
proc span_to_nets {nets point} {
  global net_spans
  set best ""
  foreach net $nets {
    set key [list $net $point]
    if {![dict exists $net_spans $key]} {
      dict set net_spans $key [net_distance $net $point]
    }
    set span [dict get $net_spans $key]
    if {$span ne "" && ($best eq "" || $span < $best)} {
      set best $span
    }
  }
  expr {$best eq "" ? 0 : $best}
}

# Wire that a cell at a point needs: to the nearest pin of each layout net
# that it reads, and to every other pin of each new net that it joins
set ref_nets [dict create]
proc cell_cost {index point places} {
  global cells members fixed_members anchors ref_nets
  set cost 0
  dict for {pin ref} [dict get [lindex $cells $index] pins] {
    lassign $ref kind value
    if {$kind eq "base"} {
      if {![dict exists $ref_nets $value]} {
        dict set ref_nets $value [reference_nets $ref]
      }
      incr cost [span_to_nets [dict get $ref_nets $value] $point]
    } elseif {$kind eq "new"} {
      foreach other [dict get $members $value] {
        if {$other != $index && [dict exists $places $other]} {
          incr cost [distance $point [dict get $places $other]]
        }
      }
      if {[dict exists $fixed_members $value]} {
        foreach other [dict get $fixed_members $value] {
          incr cost [distance $point $other]
        }
      }
    }
  }
  if {[dict exists $anchors $index]} {
    incr cost [nearest_point [dict get $anchors $index] $point]
  }
  return $cost
}

proc total_cost {places} {
  set cost 0
  dict for {index point} $places {
    incr cost [cell_cost $index $point $places]
  }
  return $cost
}

# =============================================================================
# Choice of spares
# =============================================================================

# Cells that read layout nets go first, each to the cheapest free spare of
# its kind given the cells placed so far. Rounds of moves and swaps between
# cells of one kind then lower the summed wire while any move gains.
set order {}
for {set index 0} {$index < [llength $cells]} {incr index} {
  set anchored 0
  dict for {pin ref} [dict get [lindex $cells $index] pins] {
    if {[lindex $ref 0] eq "base"} {
      incr anchored
    }
  }
  lappend order [list $index $anchored]
}
set order [lmap entry [lsort -integer -decreasing -index 1 $order] {lindex $entry 0}]

set assigned [dict create]
set places [dict create]
set taken [dict create]
foreach index $order {
  set cell [lindex $cells $index]
  set kind [patch_kind $cell]
  set best ""
  foreach inst [dict get $candidates $index] {
    if {[dict exists $taken $inst]} {
      continue
    }
    set cost [cell_cost $index [center $inst] $places]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1322 "no free spare $kind within reach on [dict get $clocks $index] for [dict get $cell name]"
  }
  set inst [lindex $best 1]
  dict set assigned $index $inst
  dict set places $index [center $inst]
  dict set taken $inst $index
}

set before [total_cost $places]
for {set round 1} {$round <= 30} {incr round} {
  set gained 0
  foreach index $order {
    foreach inst [dict get $candidates $index] {
      set current [dict get $assigned $index]
      if {$inst eq $current} {
        continue
      }
      set trial $places
      dict set trial $index [center $inst]
      set other ""
      if {[dict exists $taken $inst]} {
        set other [dict get $taken $inst]
        if {$current ni [dict get $candidates $other]} {
          continue
        }
        dict set trial $other [center $current]
      }
      if {[total_cost $trial] < [total_cost $places]} {
        dict set assigned $index $inst
        dict set taken $inst $index
        if {$other ne ""} {
          dict set assigned $other $current
          dict set taken $current $other
        } else {
          dict unset taken $current
        }
        set places $trial
        incr gained
      }
    }
  }
  if {$gained == 0} {
    break
  }
}
utl::info FLW 1323 [format "Summed wire of the patch %.1f um from the first choice, %.1f um after %d rounds" \
  [um $before] [um [total_cost $places]] $round]

# =============================================================================
# Connections
# =============================================================================

set block [ord::get_db_block]
foreach name $patch_nets_new {
  if {[find_net $name] ne "NULL"} {
    utl::error FLW 1324 "new net $name is already in the layout"
  }
  odb::dbNet_create $block [database_name $name]
}

# Tie nets of each value: the spare ties and the layout's own
set tie_nets [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  foreach value {0 1} variable {TIE_LOW_CELL TIE_HIGH_CELL} {
    lassign $::env($variable) cell_name pin_name
    if {[[$inst getMaster] getName] eq $cell_name} {
      dict lappend tie_nets $value [[$inst findITerm $pin_name] getNet]
    }
  }
}

# A pin takes its reference. A choice of layout nets goes to the nearest
# with room. A pin that is to be held low and sits on a spare tie net
# already stays there.
proc join_reference {iterm ref} {
  global fanout_limit tie_nets
  lassign $ref kind value
  set point [center [$iterm getInst]]
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  switch -- $kind {
    new {
      join_pin $iterm [find_net $value]
    }
    base {
      lassign [nearest_with_room [reference_nets $ref] $point $fanout_limit] net span
      if {$net eq ""} {
        utl::error FLW 1325 "none of the nets [join $value {, }] for $where has room below $fanout_limit loads"
      }
      join_pin $iterm $net
    }
    const {
      set net [$iterm getNet]
      if {$value == 0 && [is_spare_tie_net $net]} {
        return
      }
      lassign [nearest_with_room [dict get $tie_nets $value] $point $::env(TIE_FANOUT)] net span
      if {$net eq ""} {
        utl::error FLW 1326 "no tie net of value $value has room for $where"
      }
      join_pin $iterm $net
    }
  }
}

# Registers keep their reset, clock and scan pins on the ties here; the
# next step joins them to trees with room.
set report [open $::env(ECO_REPORTS)/metal_assign.txt w]
puts $report [format "%-40s %-7s %-6s %-22s %9s %9s %9s %9s" cell kind clock spare x_um y_um span_um wire_um]
dict for {index inst} $assigned {
  set cell [lindex $cells $index]
  take_spare $inst
  dict for {pin ref} [dict get $cell pins] {
    if {[dict get $cell role] eq "register" && $pin eq "RESET_B"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1327 "spare [$inst getName] has no pin $pin for [dict get $cell name]"
    }
    join_reference $iterm $ref
  }
  lassign [center $inst] x y
  puts $report [format "%-40s %-7s %-6s %-22s %9.2f %9.2f %9.1f %9.1f" [dict get $cell name] [patch_kind $cell] \
    [dict get $clocks $index] [$inst getName] [um $x] [um $y] [um [dict get $::spare_span $inst]] \
    [um [cell_cost $index [center $inst] $places]]]
}

foreach change $patch_reconnects {
  set iterm [[find_inst [dict get $change inst]] findITerm [dict get $change pin]]
  if {$iterm eq "NULL"} {
    utl::error FLW 1328 "[dict get $change inst] has no pin [dict get $change pin]"
  }
  reconnect $iterm NULL
  join_reference $iterm [dict get $change to]
}
close $report

# The spare of each register, for the next step
set channel [open $::env(METAL_REGISTERS) w]
dict for {index inst} $assigned {
  set cell [lindex $cells $index]
  if {[dict get $cell role] eq "register"} {
    puts $channel [list [dict get $cell name] [$inst getName] [dict get $cell clock_from] [dict get $cell domain] \
                     [dict get $cell pins RESET_B]]
  }
}
close $channel

# =============================================================================
# Checks
# =============================================================================

foreach name $patch_nets_new {
  set net [find_net $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error FLW 1329 "new net $name has $drivers drivers"
  }
}
foreach net [changed_nets $::base_nets] {
  if {[load_count $net] > $fanout_limit} {
    utl::error FLW 1330 "[$net getName] has [load_count $net] loads, over the limit of $fanout_limit"
  }
}
check_base_placement

utl::info FLW 1331 "Placed [dict size $assigned] patch cells on spares and changed [llength $patch_reconnects]\
  layout pins; [llength [changed_nets $::base_nets]] nets changed"
write_db $::env(ECO_OUTPUT)
