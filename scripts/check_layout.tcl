# -----------------------------------------------------------------------------
# check_layout.tcl    placed block against floorplan and scan targets
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl
source scripts/pin_order.tcl

set block [load_layout]
set dbu   [$block getDbUnitsPerMicron]
set core  [box_of [$block getCoreArea]]
set die   [box_of [$block getDieArea]]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Flow settings as the layout flow reads them
set settings [dict create]
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

# Floorplan limits of the outline, and targets
if {[catch {read_layout_limits} limits]} {
  utl::error FLW 1228 "layout check: $limits"
}
set channel_span   [dict get $limits channel_span]
set band_least     [dict get $limits band_least]
set register_reach 15
set chain_count    8
set fanout_limit   8

# =============================================================================
# Utilization
# =============================================================================

if {[catch {region_utilization $block} regions]} {
  fault "utilization: $regions"
  set regions {}
}
# The limit holds at placement. Spare clusters, the clock tree, repair and
# antenna cells add to the figures of a placement with spares (stage spared)
# and of the routed layout (final), which are printed here and judged with
# the starting figures by the utilization check.
set placed_layout [expr {![info exists ::env(LAYOUT_STAGE)] || $::env(LAYOUT_STAGE) eq "placed"}]
dict for {name figures} $regions {
  lassign $figures cells free
  set use [expr {100.0 * $cells / $free}]
  puts [format "utilization %-14s %5.1f%%" $name $use]
  if {$name eq "whole"} {
    continue
  }
  if {[catch {region_limit $limits $name} limit]} {
    fault $limit
  } elseif {$placed_layout && $use > $limit} {
    fault [format "%s is %.1f%% full, above %.0f%%" $name $use $limit]
  }
}

# =============================================================================
# SRAMs, halos and bank channels
# =============================================================================

set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    fault "macro [$inst getName] is a [[$inst getMaster] getName]"
  } elseif {![regexp {u_(exp|stim)([01])_bank([01])} [$inst getName] -> kind buffer bank]} {
    fault "macro [$inst getName] is no line-buffer bank"
  } else {
    dict set srams $kind$buffer$bank $inst
  }
}
if {[dict size $srams] != 8} {
  fault "[dict size $srams] line-buffer banks found, not 8"
}

dict for {key inst} $srams {
  regexp {(exp|stim)([01])([01])} $key -> kind buffer bank
  set box [box_of [$inst getBBox]]
  set want [expr {$bank == 0 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $want} {
    fault "[$inst getName] is in [$inst getOrient], not $want"
  }
  if {$kind eq "stim" && [lindex $box 0] != [lindex $core 0]} {
    fault "[$inst getName] is not against the west core edge"
  }
  if {$kind eq "exp" && [lindex $core 2] - [lindex $box 2] >= [[[lindex [$block getRows] 0] getSite] getWidth]} {
    fault "[$inst getName] is not against the east core edge"
  }
  if {[um [expr {[lindex $box 1] - [lindex $core 1]}]] < $band_least} {
    fault "[$inst getName] reaches into the south band"
  }
  set halo_found 0
  foreach blockage [$block getBlockages] {
    set halo [box_of [$blockage getBBox]]
    if {[clip $box $halo] eq $box && $halo ne $box} {
      set halo_found 1
    }
  }
  if {!$halo_found} {
    fault "[$inst getName] has no halo"
  }
  if {$bank == 0 && [dict exists $srams ${kind}${buffer}1]} {
    set lower [box_of [[dict get $srams ${kind}${buffer}1] getBBox]]
    set gap [um [expr {[lindex $box 1] - [lindex $lower 3]}]]
    lassign $channel_span least most
    if {[lindex $lower 0] != [lindex $box 0] || $gap < $least || $gap > $most} {
      fault "banks of $kind buffer $buffer do not face each other across a channel of $least to $most um"
    }
  }
}

# =============================================================================
# Keep-outs
# =============================================================================

set blocked [keepouts $block]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach keepout $blocked {
    if {[clip $box $keepout] ne ""} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] lies in a macro keep-out"
      }
      break
    }
  }
}
if {$intruders > 5} {
  fault "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# =============================================================================
# Bank output registers
# =============================================================================

set registers 0
dict for {key sram} $srams {
  regexp {u_(exp|stim)[01]_bank[01]} [$sram getName] bank
  set pins_down [expr {[$sram getOrient] eq "R0"}]
  set edge [expr {$pins_down ? [[$sram getBBox] yMin] : [[$sram getBBox] yMax]}]
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_x [[$iterm getBBox] xCenter]
    set found 0
    set net [$iterm getNet]
    foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      set inst [$load getInst]
      if {![string match "*${bank}*dout_q*" [$inst getName]]} {
        continue
      }
      set found 1
      incr registers
      set box [$inst getBBox]
      set along [um [expr {abs([$box xCenter] - $pin_x)}]]
      set across [um [expr {$pins_down ? $edge - [$box yMax] : [$box yMin] - $edge}]]
      if {$along > $register_reach || $across < 0 || $across > $register_reach} {
        fault [format "%s is %.1f um along and %.1f um off its pin" [$inst getName] $along $across]
      }
    }
    if {!$found} {
      fault "[$sram getName]/[[$iterm getMTerm] getName] feeds no bank output register"
    }
  }
}
puts "bank output registers checked: $registers"

# =============================================================================
# Pins
# =============================================================================

if {[catch {read_pin_order $::env(PIN_ORDER_DOC)} order]} {
  fault "pin order: $order"
  set order {}
}
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fault "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  } elseif {[lsearch -exact $listed [$bterm getName]] < 0} {
    fault "port [$bterm getName] is not in the pin order table"
  }
}

# West to east on the south and north edges, upwards on the west edge
if {[catch {layout_regions $block} boxes]} {
  set boxes [dict create centre $core "south band" $core]
}
set middle_west [um [lindex [dict get $boxes centre] 0]]
set middle_east [um [lindex [dict get $boxes centre] 2]]
set band_top    [um [lindex [dict get $boxes "south band"] 3]]
dict for {edge names} $order {
  set last ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fault "pin order table names $name, which is no port"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] == 0} {
      fault "port $name is not placed"
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      fault "port $name is on $layer"
    }
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    switch $edge {
      south { set on_edge [expr {[$shape yMin] == [lindex $die 1]}]; set along $x }
      north { set on_edge [expr {[$shape yMax] == [lindex $die 3]}]; set along $x }
      west  { set on_edge [expr {[$shape xMin] == [lindex $die 0]}]; set along $y }
      east  { set on_edge [expr {[$shape xMax] == [lindex $die 2]}]; set along $y }
    }
    if {!$on_edge} {
      fault "port $name is not on the $edge edge"
    }
    if {$last ne "" && $along <= $last} {
      fault "port $name is out of order on the $edge edge"
    }
    if {$edge eq "north" && ($along < $middle_west || $along > $middle_east)} {
      fault "north port $name is not over the centre region"
    }
    if {$edge eq "west" && $along > $band_top} {
      fault "west port $name is above the south band"
    }
    set last $along
  }
}

# =============================================================================
# Scan chains
# =============================================================================

# Output pin of a buffer or inverter, else nothing; repair builds trees of both
proc repeater_output {inst} {
  switch -glob -- [[$inst getMaster] getName] {
    sg13g2_buf_*    { return [$inst findITerm X] }
    sg13g2_dlygate* { return [$inst findITerm X] }
    sg13g2_inv_*    { return [$inst findITerm Y] }
  }
  return ""
}

proc is_scan_flop {inst} {
  string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

# Input pins reached from a net through repeaters, each with its count of inversions
proc loads_through_repeaters {net} {
  set loads {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    lassign $current current inversions
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [repeater_output [$iterm getInst]]
      if {$output ne ""} {
        set step [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]
        lappend nets [list [$output getNet] [expr {$inversions + $step}]]
      } else {
        lappend loads [list $iterm $inversions]
      }
    }
  }
  return $loads
}

# Port or output pin that drives a net, back through repeaters
proc driver_through_repeaters {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [repeater_output [$driver getInst]] eq ""} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Clock port of a flop, through clock gates, buffers and inverters
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# A pin is tied when a tie cell drives its net
proc is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# An unused spare flop is in no chain and off the scan enable: a spare by
# name whose clock pin is tied, or whose D, SCD and SCE are. The chain and
# enable checks leave it out. A spare that the metal-only change uses has a
# live input and is checked like every flop.
proc is_unused_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  if {[is_tied [$inst findITerm CLK]]} {
    return 1
  }
  foreach pin {D SCD SCE} {
    if {![is_tied [$inst findITerm $pin]]} {
      return 0
    }
  }
  return 1
}

set domain [dict create]
set spares_left_out 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [is_unused_spare_flop $inst]} {
    incr spares_left_out
  } elseif {[is_scan_flop $inst]} {
    dict set domain $inst [clock_port $inst]
  } elseif {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
    fault "[$inst getName] is a flop without scan"
  }
}
puts "scan checks leave out $spares_left_out unused spare flops"

# Chains from scan_in to scan_out
set chained [dict create]
set chains_of [dict create clk 0 hclk 0]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    fault "scan chain $index has no ports"
    continue
  }
  set clocks {}
  set length 0
  set flop ""
  set loads [loads_through_repeaters [$scan_in getNet]]
  while {1} {
    set scan_loads {}
    foreach load $loads {
      lassign $load iterm inversions
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} {
        lappend scan_loads $iterm
        if {$inversions % 2} {
          fault "scan chain $index inverts ahead of [[$iterm getInst] getName]"
        }
      }
    }
    if {[llength $scan_loads] != 1} {
      break
    }
    set flop [[lindex $scan_loads 0] getInst]
    if {[dict exists $chained $flop]} {
      fault "[$flop getName] is in two scan chains"
      break
    }
    dict set chained $flop $index
    lappend clocks [dict get $domain $flop]
    incr length
    set loads [loads_through_repeaters [[$flop findITerm Q] getNet]]
  }
  set end [driver_through_repeaters [$scan_out getNet]]
  if {$flop eq "" || $end eq "" || [string match *dbBTerm* $end] || [$end getInst] ne $flop} {
    fault "scan chain $index does not run from scan_in to scan_out"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk hclk}} {
    fault "scan chain $index mixes or lacks clocks: $clocks"
  } else {
    dict incr chains_of [lindex $clocks 0]
  }
  if {$flop ne ""} {
    set source [driver_through_repeaters [[$flop findITerm D] getNet]]
    if {$source ne "" && ![string match *dbBTerm* $source]} {
      set source_inst [$source getInst]
      if {[string match sg13g2_tie* [[$source_inst getMaster] getName]]
          || ([dict exists $domain $source_inst] && [dict get $domain $source_inst] ne [dict get $domain $flop])} {
        fault "scan chain $index ends on the synchronizer stage [$flop getName]"
      }
    }
  }
  puts "scan chain $index: $length flops on [join $clocks]"
}
set missing [expr {[dict size $domain] - [dict size $chained]}]
if {$missing > 0} {
  fault "$missing scan flops are in no chain"
}

# Chains shared out by flop count
set hclk_flops 0
dict for {flop clock} $domain {
  if {$clock eq "hclk"} {
    incr hclk_flops
  }
}
if {[dict size $domain] > 0} {
  set hclk_chains [expr {max(1, round($chain_count * $hclk_flops / double([dict size $domain])))}]
  if {[dict get $chains_of hclk] != $hclk_chains} {
    fault "hclk has [dict get $chains_of hclk] chains, not $hclk_chains by flop count"
  }
}

# Scan enable on a repeater tree of fanout at most eight, reaching every flop
set scan_enable [$block findBTerm scan_en]
set enable_net [expr {$scan_enable eq "NULL" ? "NULL" : [$scan_enable getNet]}]
set enabled 0
foreach load [expr {$enable_net eq "NULL" ? {} : [loads_through_repeaters $enable_net]}] {
  lassign $load iterm inversions
  if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop [$iterm getInst]] && $inversions % 2 == 0} {
    incr enabled
  }
}
if {$enabled != [dict size $domain]} {
  fault "scan enable reaches $enabled of [dict size $domain] scan flops"
}
set nets [expr {$enable_net eq "NULL" ? {} : [list $enable_net]}]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      set output [repeater_output [$iterm getInst]]
      if {$output ne ""} {
        lappend nets [$output getNet]
      }
    }
  }
  if {$sinks > $fanout_limit} {
    fault "scan enable net [$net getName] drives $sinks pins"
  }
}

# =============================================================================
# Routing layers
# =============================================================================

foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
    fault "flow setting $name is not $value"
  }
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      lappend grid_layers $layer
      if {$layer eq "TopMetal2"} {
        fault "[$net getName] has a wire on TopMetal2"
      }
    }
  }
}
foreach layer {Metal1 Metal5 TopMetal1} {
  if {$layer ni $grid_layers} {
    fault "the power grid has no wire on $layer"
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $faults] > 0} {
  utl::error FLW 999 "[llength $faults] layout faults"
}
puts "layout check passed"
