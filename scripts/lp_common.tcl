# -----------------------------------------------------------------------------
# lp_common.tcl    clock nets, loads and places of release 1.3
# -----------------------------------------------------------------------------

# =============================================================================
# Clock trees
# =============================================================================

# Pin by which a clock passes through a cell, empty for a sink. Delay cells
# count as buffers, since hold repair may put one on a clock net.
proc clock_through_pin {inst} {
  switch -glob -- [[$inst getMaster] getName] {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
      return A
    }
    sg13g2_lgcp_* - sg13g2_slgcp_* {
      return CLK
    }
  }
  return ""
}

# Nets of the tree below a clock port, root first
proc clock_tree_nets {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "the layout has no port $port"
  }
  if {[$bterm getNet] eq "NULL"} {
    error "port $port has no net"
  }
  set nets {}
  set seen [dict create]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne [clock_through_pin $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Input pins of a net, an output port counted as one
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

# A leaf drives the clock pin of at least one register
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Places
# =============================================================================

# Centres of the placed cells and ports on a net, in microns
proc net_places {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set places {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lappend places [center_um [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  return $places
}

# Nearest of a list of {name loads places} with fewer loads than a bound,
# as {span name loads}, or empty
proc nearest_with_room {x y nets bound} {
  set best {}
  foreach entry $nets {
    lassign $entry name loads places
    if {$loads >= $bound} {
      continue
    }
    set span [lindex [nearest_place $x $y $places] 0]
    if {$span ne "" && ([llength $best] == 0 || $span < [lindex $best 0])} {
      set best [list $span $name $loads]
    }
  }
  return $best
}

# Register of a clock nearest the centre of a box in database units, as
# {name clock x y}, or empty if the box holds none
proc central_register {registers clock box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {$value / double($dbu)}}] lx ly ux uy
  set middle_x [expr {($lx + $ux) / 2}]
  set middle_y [expr {($ly + $uy) / 2}]
  set best {}
  set best_span ""
  foreach register $registers {
    lassign $register name register_clock x y
    if {$register_clock ne $clock || $x < $lx || $x > $ux || $y < $ly || $y > $uy} {
      continue
    }
    set span [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best_span eq "" || $span < $best_span} {
      set best $register
      set best_span $span
    }
  }
  return $best
}
