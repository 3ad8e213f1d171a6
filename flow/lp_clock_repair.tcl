# -----------------------------------------------------------------------------
# lp_clock_repair.tcl    SRAM clocks, room on clock nets, timing repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# A clock net keeps one load free below the kit's fanout limit of 8, so that
# a later metal-only change can join a register or a spare leaf buffer.
set load_limit 7

# =============================================================================
# SRAM clocks on the ungated tree
# =============================================================================

# Each bank's output registers sit behind the bank's own clock gate, which
# the SRAM clock must not follow, since the SRAM is read and written while
# the gate is closed. Each SRAM clock pin gets a buffer of its own beside the
# pin, fed from a net of the ungated clk tree. The nets with room nearest the
# pin run along the channel or across the die, so joined directly their edge
# at the pin was up to 0.8 ns slow. Of the twenty such nets nearest the pin, the
# nearest is kept whose buffered clock reaches the SRAM a set lead before its
# output registers and within the slew aim for SRAM clocks. The gate's delay
# keeps most such nets ahead of the registers behind it.
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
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

proc pin_span {net box} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getBBox]
    set span [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
    if {$nearest eq "" || $span < $nearest} {
      set nearest $span
    }
  }
  return $nearest
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set tree [ungated_nets]
set number 0
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set clock_pin [$sram findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    utl::error FLW 1311 "[$sram getName]/A_CLK was not taken off before the clock tree"
  }
  regexp {u_(exp|stim)[01]_bank[01]} [$sram getName] bank
  set pin_box [$clock_pin getBBox]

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
    utl::error FLW 1312 "[$sram getName] drives no output register"
  }

  # The buffer beside the pin, on a net of its own
  set name [format "sram_clock_buffer_%d" $number]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $buffer setLocation [expr {[$pin_box xCenter] - [$buffer_master getWidth] / 2}] \
    [expr {[$pin_box yCenter] - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  incr number

  set near {}
  foreach candidate $tree {
    if {[llength [input_pins $candidate]] < $load_limit} {
      lappend near [list [pin_span $candidate $pin_box] $candidate]
    }
  }
  set near [lrange [lsort -integer -index 0 $near] 0 19]
  if {[llength $near] == 0} {
    utl::error FLW 1313 "no net of the ungated clk tree has room for the clock of [$sram getName]"
  }

  set chosen ""
  set input [$buffer findITerm A]
  foreach candidate $near {
    lassign $candidate span feed
    $input connect $feed
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap iterm $register_clocks {arrival $iterm}]]
    set margin [expr {$earliest - [arrival $clock_pin]}]
    set slew [get_property [sta::find_pin [$clock_pin getName]] slew_max]
    $input disconnect
    if {$margin >= $::env(LP_SRAM_CLOCK_LEAD) && $slew <= $::env(LP_SRAM_CLOCK_SLEW)} {
      set chosen [list $margin $feed $span $slew]
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 1314 "no net near [$sram getName] clocks it early enough within the slew aim"
  }
  lassign $chosen margin feed span slew
  $input connect $feed
  utl::info FLW 1315 [format "%s/A_CLK through %s from %s, %.0f um away, %+.0f ps before its earliest output\
    register, %.0f ps edge" [$sram getName] $name [$feed getName] [expr {$span / double([$block getDbUnitsPerMicron])}] \
    [expr {1000 * $margin}] [expr {1000 * $slew}]]
}

# =============================================================================
# One load free on every clock net
# =============================================================================

# The tree builder fills some nets above the leaves to the kit's limit of
# eight. Such a net gives its load nearest to a sibling, a net driven from the
# same parent net with room, so that the load keeps its depth in the tree.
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
      set master [$cell getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [$master findMTerm GCLK] ne "NULL"} {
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set given 0
foreach net [tree_nets] {
  while {[llength [input_pins $net]] > $load_limit} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      utl::error FLW 1317 "[$net getName] has [llength [input_pins $net]] loads and no buffer above it"
    }
    set parent [[$driver findITerm A] getNet]
    set best ""
    foreach iterm [input_pins $parent] {
      set sibling [[$iterm getInst] findITerm X]
      if {$sibling eq "NULL" || [$sibling getNet] eq "NULL" || [$sibling getNet] eq $net} {
        continue
      }
      set sibling_net [$sibling getNet]
      if {[llength [input_pins $sibling_net]] >= $load_limit} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      foreach load [input_pins $net] {
        set load_box [[$load getInst] getBBox]
        set span [expr {abs([$box xCenter] - [$load_box xCenter]) + abs([$box yCenter] - [$load_box yCenter])}]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $load $sibling_net]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 1318 "[$net getName] has [llength [input_pins $net]] loads and no sibling net with room"
    }
    lassign $best span load sibling_net
    $load disconnect
    $load connect $sibling_net
    incr given
    utl::info FLW 1319 [format "%s gives %s to %s, %.0f um away" [$net getName] \
      [[$load getInst] getName] [$sibling_net getName] [expr {$span / double([$block getDbUnitsPerMicron])}]]
  }
}
utl::info FLW 1320 "$given loads moved to sibling nets; every clock net has at most $load_limit loads"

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
