# -----------------------------------------------------------------------------
# metal_connect.tcl    clock, reset and scan of the new registers
# -----------------------------------------------------------------------------

source flow/metal_common.tcl
read_record $::env(ECO_RECORD)
read_reach $::env(SPARE_REACH_FILE)
spare_inventory

# Buffers that the connection takes come from the spares that the count held
# within reach of the patch's logic nets
spare_spans [logic_points]

set block [ord::get_db_block]

# A leaf takes a new register only close by, about the span of a cluster of
# eight, so that the leaf's skew barely moves. Reset and scan enable may run
# as far as the spare reach.
set clock_reach [expr {40 * $dbu}]

set registers {}
set channel [open $::env(METAL_REGISTERS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] > 0} {
    lappend registers $line
  }
}
close $channel
if {[llength $registers] == 0} {
  utl::error FLW 1341 "$::env(METAL_REGISTERS) names no register"
}

proc is_scan_flop {inst} {
  string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

proc is_spare {inst} {
  expr {[llength [spare_fields [$inst getName]]] > 0}
}

# =============================================================================
# Clock and reset
# =============================================================================

set new_flops {}
set all_siblings {}
foreach register $registers {
  lassign $register name spare_name from domain reset_ref
  set flop [find_inst $spare_name]
  set point [center $flop]
  set near [siblings $name]
  lappend new_flops $flop
  lappend all_siblings {*}$near

  # Clock: a leaf below the register's own clock source with room, a
  # sibling's first, else a spare leaf buffer. The flop leaves the leaf it
  # was parked on first, so that no room test counts it.
  reconnect [$flop findITerm CLK] NULL
  set source [clock_source $from]
  if {$source eq "NULL"} {
    utl::error FLW 1342 "clock_from $from of $name drives no net"
  }
  set tree [tree_nets $source]
  set leaves {}
  set parents {}
  # A leaf drives register clock pins and no buffer. A trunk net that also
  # clocks a gate or a register directly is no leaf, since its clock comes
  # early, and a new flop on it would break hold into the next chain link.
  foreach net $tree {
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$sinks > 0 && $buffers == 0} {
      lappend leaves $net
      set driver [net_driver $net]
      if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set parent [[[$driver getInst] findITerm A] getNet]
        if {$parent in $tree} {
          lappend parents $parent
        }
      }
    }
  }
  set sibling_leaves [lsort -unique [lmap inst $near {[$inst findITerm CLK] getNet}]]
  foreach net $sibling_leaves {
    if {$net ni $tree} {
      utl::error FLW 1343 "the clock of the registers beside $name is not on the tree below $from"
    }
  }

  # A spare leaf buffer is fed from the net that feeds a sibling's leaf
  # buffer, so that its latency matches theirs, else from a parent of any
  # leaf, else from the source net itself. Every feed lies at or below the
  # register's own clock source, so a gated register never takes the
  # ungated clock.
  set feeds {}
  foreach net $sibling_leaves {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$parent in $tree && [load_count $parent] < $fanout_limit} {
        lappend feeds $parent
      }
    }
  }
  if {[llength $feeds] == 0} {
    foreach net [lsort -unique $parents] {
      if {[load_count $net] < $fanout_limit} {
        lappend feeds $net
      }
    }
  }
  if {[llength $feeds] == 0} {
    set feeds [list $source]
  }
  lassign [nearest_with_room $sibling_leaves $point $fanout_limit] leaf span
  if {$leaf ne "" && $span <= $clock_reach} {
    set how [format "%s, a sibling's leaf %.1f um away" [$leaf getName] [um $span]]
  } else {
    lassign [net_with_room $leaves $point $clock_reach clkbuf $domain "the clock of $name" [lsort -unique $feeds]] \
      leaf how
  }
  set root [clock_root $leaf]
  if {$root ne $domain} {
    utl::error FLW 1344 "$name is of domain $domain, but its clock leaf leads back to '$root'"
  }
  join_pin [$flop findITerm CLK] $leaf
  utl::info FLW 1345 "$name ($spare_name) clock: $how"

  # Reset: a net of the siblings' reset tree with room
  set reset_nets {}
  foreach inst $near {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL"} {
      lappend reset_nets {*}[buffer_tree [buffer_root $net]]
    }
  }
  set reset_nets [lsort -unique $reset_nets]
  set allowed [reference_nets $reset_ref]
  set reset_nets [lmap net $reset_nets {if {$net ni $allowed} continue; set net}]
  if {[llength $reset_nets] == 0} {
    utl::error FLW 1346 "no net of the siblings' reset tree carries the reset that $name needs"
  }
  set reset_reach [expr {[reach_um buf $domain] * $dbu}]
  lassign [net_with_room $reset_nets $point $reset_reach buf $domain "the reset of $name"] net how
  join_pin [$flop findITerm RESET_B] $net
  utl::info FLW 1347 "$name ($spare_name) reset: $how"
}
set all_siblings [lsort -unique $all_siblings]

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

# Chains traced from their scan_in ports; spare flops are on none
set next_flop [dict create]
set heads {}
set scan_enables {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [is_spare $inst]} {
    continue
  }
  lappend scan_enables [[$inst findITerm SCE] getNet]
  set source [scan_source $inst]
  if {$source eq "NULL"} {
    utl::error FLW 1348 "the scan input of [$inst getName] leads to no flop or port"
  } elseif {[string match *dbBTerm* $source]} {
    lappend heads [list [$source getName] $inst]
  } elseif {[dict exists $next_flop $source]} {
    utl::error FLW 1349 "[$source getName] feeds two scan inputs"
  } else {
    dict set next_flop $source $inst
  }
}

set chain ""
foreach head [lsort -dictionary -index 0 $heads] {
  lassign $head port flop
  set flops [list $flop]
  while {[dict exists $next_flop [lindex $flops end]]} {
    lappend flops [dict get $next_flop [lindex $flops end]]
  }
  foreach inst $all_siblings {
    if {$inst in $flops} {
      set chain [list $port $flops]
    }
  }
}
if {$chain eq ""} {
  utl::error FLW 1350 "no scan chain holds the registers beside the new ones"
}
lassign $chain port flops
set domain [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
foreach flop $new_flops {
  if {[clock_root [[$flop findITerm CLK] getNet]] ne $domain} {
    utl::error FLW 1351 "[$flop getName] is not of $domain, the clock of the chain from $port"
  }
}

# The new flops go in together before a flop of the chain that is, or
# follows, one of their siblings, where they add the least wire and in the
# better order. They never go between two flops where the first feeds the
# second's D, so that a synchronizer pair stays together.
set best ""
for {set index 0} {$index < [llength $flops]} {incr index} {
  set next [lindex $flops $index]
  set previous [expr {$index > 0 ? [lindex $flops [expr {$index - 1}]] : ""}]
  if {$next ni $all_siblings && $previous ni $all_siblings} {
    continue
  }
  if {$previous ne "" && [[$previous findITerm Q] getNet] eq [[$next findITerm D] getNet]} {
    continue
  }
  set feed_point [center [[net_driver [[$next findITerm SCD] getNet]] getInst]]
  foreach pair [list $new_flops [lreverse $new_flops]] {
    set cost 0
    set from $feed_point
    foreach flop $pair {
      incr cost [distance $from [center $flop]]
      set from [center $flop]
    }
    set cost [expr {$cost + [distance $from [center $next]] - [distance $feed_point [center $next]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $pair]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 1352 "no link of the chain from $port lies next to the registers beside the new ones"
}
lassign $best cost index pair
set next [lindex $flops $index]
set scan_in [$next findITerm SCD]
set feed [$scan_in getNet]
reconnect $scan_in NULL
foreach flop $pair {
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    utl::error FLW 1353 "[$flop getName] drives no net, so it cannot feed the chain"
  }
  if {[load_count $q_net] >= $fanout_limit} {
    utl::error FLW 1354 "[$flop getName] drives $fanout_limit loads already and cannot feed a scan input"
  }
  join_pin [$flop findITerm SCD] $feed
  set feed $q_net
}
join_pin $scan_in $feed
utl::info FLW 1355 [format "%s into the chain from %s (%s) before %s, %.1f um more wire" \
  [join [lmap flop $pair {$flop getName}] ", "] $port $domain [$next getName] [um $cost]]

# Scan enable from the enable tree, with room
set scan_enables [lsort -unique $scan_enables]
set enable_tree {}
foreach net $scan_enables {
  lappend enable_tree {*}[buffer_tree [buffer_root $net]]
}
set enable_tree [lsort -unique $enable_tree]
set enable_reach [expr {[reach_um buf [dict get [port_clocks] $domain]] * $dbu}]
foreach flop $pair {
  lassign [net_with_room $enable_tree [center $flop] $enable_reach buf [dict get [port_clocks] $domain] \
             "the scan enable of [$flop getName]"] net how
  join_pin [$flop findITerm SCE] $net
  utl::info FLW 1356 "[$flop getName] scan enable: $how"
}

# =============================================================================
# Checks
# =============================================================================

foreach flop $new_flops {
  foreach pin {CLK RESET_B D SCD SCE} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || [is_spare_tie_net $net]} {
      utl::error FLW 1357 "[$flop getName]/$pin is still tied or open"
    }
  }
}
set report [open $::env(ECO_REPORTS)/metal_fanout.txt w]
puts $report [format "%-50s %6s" net loads]
set worst 0
foreach net [lsort -command {apply {{a b} {expr {[load_count $b] - [load_count $a]}}}} [changed_nets $::base_nets]] {
  puts $report [format "%-50s %6d" [$net getName] [load_count $net]]
  set worst [expr {max($worst, [load_count $net])}]
  if {[load_count $net] > $fanout_limit} {
    utl::error FLW 1358 "[$net getName] has [load_count $net] loads, over the limit of $fanout_limit"
  }
}
close $report
check_base_placement

utl::info FLW 1359 "Clocked, reset and stitched [llength $new_flops] spare flops; [llength [changed_nets $::base_nets]]\
  nets changed, none with more than $worst loads"
write_db $::env(ECO_OUTPUT)
