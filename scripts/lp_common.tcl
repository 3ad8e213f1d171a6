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
