# -----------------------------------------------------------------------------
# eco_connect.tcl    clock, scan and remaining pins of new cells
# -----------------------------------------------------------------------------

source flow/eco_common.tcl
read_record $::env(ECO_RECORD)

set added_cells {}

proc is_scan_flop {inst} {
  string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

# =============================================================================
# Clock
# =============================================================================

# Each new register and clock gate takes a leaf of the tree below its
# clock_from, through the tree's buffers but no further clock gate. A leaf
# takes it only within clock_reach of one of its sinks, about the span of a
# cluster of eight. Farther away, or where every leaf is full, a new leaf
# buffer of the same cell as its neighbour's joins the neighbour's parent net,
# and the cell is clocked from it. A net that drives nothing yet, such as the
# output of a new clock gate, is a leaf too. Clock gates go first, so that
# their registers find the gate's net on its tree.
set clock_reach [expr {40 * $dbu}]

proc tree_leaves {source} {
  set leaves {}
  foreach net [tree_nets $source] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$sinks > 0 || [load_count $net] == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set clocked 0
set leaf_buffers 0
foreach role {clock_gate register} {
  foreach cell $patch_cells {
    if {[dict get $cell role] ne $role} {
      continue
    }
    set inst [find_inst [dict get $cell name]]
    set from [dict get $cell clock_from]
    set source [clock_source $from]
    if {$source eq "NULL"} {
      utl::error FLW 1141 "clock_from $from of [$inst getName] drives no net"
    }

    set point [center $inst]
    set leaves [tree_leaves $source]
    lassign [nearest_with_room $leaves $point $fanout_limit] leaf span
    if {$leaf eq "" || $span > $clock_reach} {
      set near {}
      foreach net $leaves {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
          set parent [[[$driver getInst] findITerm A] getNet]
          if {[load_count $parent] < $fanout_limit} {
            lappend near [list [net_distance $net $point] $net $parent]
          }
        }
      }
      if {[llength $near] > 0} {
        lassign [lindex [lsort -integer -index 0 $near] 0] span neighbour parent
        set master [[[net_driver $neighbour] getInst] getMaster]
        incr leaf_buffers
        set buffer [odb::dbInst_create $block $master "eco_clkbuf_$leaf_buffers"]
        set leaf [odb::dbNet_create $block "eco_clknet_$leaf_buffers"]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        lassign $point x y
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend added_cells $buffer
        utl::info FLW 1142 "New leaf buffer [$buffer getName] ([$master getName]) on [$parent getName] beside\
          [$neighbour getName] for [$inst getName]"
      } elseif {$leaf eq ""} {
        utl::error FLW 1143 "no leaf of the tree below $from has room for [$inst getName] or a new leaf buffer"
      }
    }

    set root [clock_root $leaf]
    if {$root ne [dict get $cell domain]} {
      utl::error FLW 1145 "[$inst getName] is of domain [dict get $cell domain], but $from leads back to '$root'"
    }
    [$inst findITerm CLK] connect $leaf
    incr clocked
  }
}

# =============================================================================
# Scan chains
# =============================================================================

# The flop or port that feeds a flop's scan input, back through buffers and
# hold delay cells
proc scan_source {flop} {
  set net [[$flop findITerm SCD] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Chains traced from their scan_in ports over the 1.0 scan flops
set new_flops {}
foreach cell $patch_cells {
  if {[dict get $cell role] eq "register"} {
    lappend new_flops [find_inst [dict get $cell name]]
  }
}

set next_flop [dict create]
set heads {}
set scan_enables [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || $inst in $new_flops} {
    continue
  }
  dict set scan_enables [[$inst findITerm SCE] getNet] 1
  set source [scan_source $inst]
  if {$source eq "NULL"} {
    utl::error FLW 1146 "the scan input of [$inst getName] leads to no flop or port"
  } elseif {[string match *dbBTerm* $source]} {
    lappend heads [list [$source getName] $inst]
  } elseif {[dict exists $next_flop $source]} {
    utl::error FLW 1147 "[$source getName] feeds two scan inputs"
  } else {
    dict set next_flop $source $inst
  }
}

set chains {}
set traced 0
foreach head [lsort -dictionary -index 0 $heads] {
  lassign $head port flop
  set flops [list $flop]
  while {[dict exists $next_flop [lindex $flops end]]} {
    lappend flops [dict get $next_flop [lindex $flops end]]
  }
  set domain [clock_root [[$flop findITerm CLK] getNet]]
  foreach member $flops {
    if {[clock_root [[$member findITerm CLK] getNet]] ne $domain} {
      utl::error FLW 1148 "chain from $port mixes clocks at [$member getName]"
    }
  }
  lappend chains [list $port $domain $flops]
  incr traced [llength $flops]
}
if {$traced != [dict size $next_flop] + [llength $heads]} {
  utl::error FLW 1149 "traced $traced scan flops in [llength $chains] chains, but\
    [expr {[dict size $next_flop] + [llength $heads]}] have a scan source"
}
utl::info FLW 1150 "Traced [llength $chains] scan chains over $traced flops"

# Each new flop goes into its own domain's chain where it lengthens the chain
# least, between the cell that drives a flop's scan input and that flop. It
# never goes between two flops where the first feeds the second's D, so that a
# synchronizer pair stays together, and never behind the last flop of a chain.
foreach flop $new_flops {
  set domain [clock_root [[$flop findITerm CLK] getNet]]
  set point [center $flop]
  set best ""
  for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    lassign [lindex $chains $chain_index] port chain_domain flops
    if {$chain_domain ne $domain} {
      continue
    }
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set next [lindex $flops $index]
      if {$index > 0 && [[[lindex $flops [expr {$index - 1}]] findITerm Q] getNet] eq [[$next findITerm D] getNet]} {
        continue
      }
      set feed_point [center [[net_driver [[$next findITerm SCD] getNet]] getInst]]
      set cost [expr {[distance $feed_point $point] + [distance $point [center $next]]
                      - [distance $feed_point [center $next]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain_index $index]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1151 "no scan chain of $domain can take [$flop getName]"
  }
  lassign $best cost chain_index index
  lassign [lindex $chains $chain_index] port chain_domain flops
  set next [lindex $flops $index]

  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    [$flop findITerm Q] connect $q_net
  }
  if {[load_count $q_net] >= $fanout_limit} {
    utl::error FLW 1152 "[$flop getName] drives $fanout_limit loads already and cannot feed a scan input"
  }
  set scan_in [$next findITerm SCD]
  [$flop findITerm SCD] connect [$scan_in getNet]
  reconnect $scan_in $q_net
  lset chains $chain_index [list $port $chain_domain [linsert $flops $index $flop]]
  utl::info FLW 1153 [format "%s into the chain from %s (%s) before %s, %.1f um more wire" [$flop getName] \
    $port $domain [$next getName] [expr {$cost / double($dbu)}]]

  # Scan enable from the nearest net of the 1.0 enable tree with room
  lassign [nearest_with_room [dict keys $scan_enables] $point $fanout_limit] enable span
  if {$enable eq ""} {
    lassign [nearest_with_room [dict keys $scan_enables] $point 1000000] enable span
    utl::warn FLW 1154 "no scan enable net has room for [$flop getName]; [$enable getName] goes over the\
      fanout limit, which the repair step buffers"
  }
  [$flop findITerm SCE] connect $enable
}

# =============================================================================
# Net choices and constants
# =============================================================================

# A choice of nets goes to the nearest that can take one more load. A
# constant goes to the nearest tie net of its value with room within
# tie_reach, or to a new tie cell beside the pin.
set tie_reach [expr {40 * $dbu}]
set tie_cells [dict create 1 $::env(TIE_HIGH_CELL) 0 $::env(TIE_LOW_CELL)]
set tie_nets [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  dict for {value tie} $tie_cells {
    lassign $tie cell_name pin_name
    if {[[$inst getMaster] getName] eq $cell_name} {
      dict lappend tie_nets $value [[$inst findITerm $pin_name] getNet]
    }
  }
}

set new_ties 0
proc connect_later {iterm ref} {
  global block fanout_limit tie_reach tie_cells tie_nets new_ties added_cells
  lassign $ref kind value
  if {[$iterm getNet] ne "NULL"} {
    return
  }
  set inst [$iterm getInst]
  set point [center $inst]
  if {$kind eq "base"} {
    set nets {}
    foreach name $value {
      set net [find_net $name]
      if {$net eq "NULL"} {
        utl::error FLW 1155 "net $name for [$inst getName]/[[$iterm getMTerm] getName] does not exist"
      }
      lappend nets $net
    }
    lassign [nearest_with_room $nets $point $fanout_limit] net span
    if {$net eq ""} {
      lassign [nearest_with_room $nets $point 1000000] net span
      utl::warn FLW 1156 "none of the nets for [$inst getName]/[[$iterm getMTerm] getName] has room;\
        [$net getName] goes over the fanout limit, which the repair step buffers"
    }
    reconnect $iterm $net
    return
  }

  lassign [dict get $tie_cells $value] cell_name pin_name
  lassign [nearest_with_room [dict get $tie_nets $value] $point $::env(TIE_FANOUT)] net span
  if {$net eq "" || $span > $tie_reach} {
    incr new_ties
    set kind_name [expr {$value ? "high" : "low"}]
    set master [[ord::get_db] findMaster $cell_name]
    set tie [odb::dbInst_create $block $master "eco_tie_${kind_name}_$new_ties"]
    set net [odb::dbNet_create $block "eco_tie_${kind_name}_net_$new_ties"]
    [$tie findITerm $pin_name] connect $net
    lassign $point x y
    $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend added_cells $tie
    dict lappend tie_nets $value $net
  }
  reconnect $iterm $net
}

foreach cell $patch_cells {
  set inst [find_inst [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    connect_later [$inst findITerm $pin] $ref
  }
}
foreach change $patch_reconnects {
  connect_later [[find_inst [dict get $change inst]] findITerm [dict get $change pin]] [dict get $change to]
}

# =============================================================================
# Cells added here
# =============================================================================

if {[llength $added_cells] > 0} {
  place_new_cells $added_cells
}

# Every input of a new cell is now driven
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1157 "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

utl::info FLW 1158 "Clocked $clocked cells with $leaf_buffers new leaf buffers, stitched [llength $new_flops] flops,\
  added $new_ties tie cells"
write_db $::env(ECO_OUTPUT)
