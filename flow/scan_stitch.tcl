# -----------------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by location
# -----------------------------------------------------------------------------

# Runs after the first global placement. The flops of each clock domain form
# their own chains, and the SCAN_CHAINS port pairs are shared out between clk
# and hclk by flop count, clk taking the lower indexes. Within a domain the
# flops are ordered along a serpentine over horizontal bands of the core and
# cut into chains of equal length. A synchronizer's first stage is always
# stitched right before its second stage, so no chain ends on it and its
# output feeds one flop only.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round(60 * $dbu)}]

# =============================================================================
# Clock domain of each flop
# =============================================================================

# Follows the clock net back through clock gates, buffers and inverters to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc is_scan_flop {inst} {
  string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

set domain [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk hclk}} {
    utl::error FLW 951 "[$inst getName] is clocked from '$source', neither clk nor hclk"
  }
  dict set domain $inst $source
}

# =============================================================================
# Synchronizer first stages
# =============================================================================

# A first stage feeds only the D pin of one flop of its own domain, and takes
# its D from a flop of the other domain or from a constant (reset synchronizer).
set follower [dict create]
dict for {inst source} $domain {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $next] || [dict get $domain $next] ne $source} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  set first_stage 0
  foreach driver [$d_net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
      set first_stage 1
    } elseif {[dict exists $domain $driver_inst] && [dict get $domain $driver_inst] ne $source} {
      set first_stage 1
    }
  }
  if {$first_stage} {
    dict set follower $inst $next
  }
}
set second_stages [dict values $follower]

# A register that captures from the other domain or from a tie cell must not
# drive scan_out, since its output would then fan out beside the crossing.
set receiver [dict create]
dict for {inst source} $domain {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    continue
  }
  foreach driver [$d_net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]
        || ([dict exists $domain $driver_inst] && [dict get $domain $driver_inst] ne $source)} {
      dict set receiver $inst 1
    }
  }
}

# =============================================================================
# Chains per domain
# =============================================================================

# Every switching port has a buffer of its own, which the flow gave the other
# ports before placement. The buffer drives the output net, or a new net of
# that name, and stands at the flop it serves.
proc port_buffer {port input output flop} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "${port}_buffer"]
  if {![string match *dbNet* $output]} {
    set output [odb::dbNet_create $block $output]
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set flop_count [dict create clk 0 hclk 0]
dict for {inst source} $domain {
  dict incr flop_count $source
}
set total [expr {[dict get $flop_count clk] + [dict get $flop_count hclk]}]
set hclk_chains [expr {max(1, round($chain_count * [dict get $flop_count hclk] / double($total)))}]
set chains_of [dict create clk [expr {$chain_count - $hclk_chains}] hclk $hclk_chains]

# Serpentine order: bands from south to north, alternately west to east and back
proc serpentine_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  list $row $along
}

set port_index 0
foreach source {clk hclk} {
  set units {}
  dict for {inst inst_source} $domain {
    if {$inst_source ne $source || $inst in $second_stages} {
      continue
    }
    set members [list $inst]
    while {[dict exists $follower [lindex $members end]]} {
      lappend members [dict get $follower [lindex $members end]]
    }
    lassign [serpentine_key $inst $band] row along
    lappend units [list $row $along $members]
  }
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]
  set order [concat {*}[lmap unit $units {lindex $unit 2}]]

  set count [dict get $chains_of $source]
  set length [expr {[llength $order] / double($count)}]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {round(($chain + 1) * $length) - 1}]
    # Never split a synchronizer pair between two chains
    while {[dict exists $follower [lindex $order $last]]} {
      incr last
    }
    set flops [lrange $order $first $last]
    set first [expr {$last + 1}]

    # End the chain on a register that captures in its own domain
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $flops $index]
      if {![dict exists $receiver $candidate] && ![dict exists $follower $candidate]
          && $candidate ni $second_stages} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 955 "scan chain $port_index has no register that may drive scan_out"
    }
    set flops [concat [lreplace $flops $index $index] [list $candidate]]

    # scan_in to the first flop
    set scan_in  [$block findBTerm "scan_in\[$port_index\]"]
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 952 "no scan_in/scan_out port $port_index"
    }
    # A port's net carries the port's name, which the scan port constraints use
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $port_net
    }
    set net [port_buffer scan_in_$port_index $port_net "scan_in_${port_index}_buffered" [lindex $flops 0]]

    # Each flop's output to the next one's scan input
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      set q [$flop findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
      }
    }

    # Last flop to scan_out, whose tie cell goes when nothing else needs it
    set tied [$scan_out getNet]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$port_index"]
    $scan_out connect $port_net
    port_buffer scan_out_$port_index $net $port_net [lindex $flops end]
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set drivers_only 1
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          set drivers_only 0
        }
      }
      if {$drivers_only} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }

    utl::info FLW 953 "Scan chain $port_index on $source: [llength $flops] flops"
    incr port_index
  }
  if {$first != [llength $order]} {
    utl::error FLW 954 "scan chains on $source left [expr {[llength $order] - $first}] flops out"
  }
}

# Supply pins of the port buffers
global_connect

# The chains now reach their ports, which the scan port constraints time. The
# placement stages that follow read the floorplan's constraints, so these are
# written again with the scan ports in.
read_sdc $::env(FLOW_SCAN_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
