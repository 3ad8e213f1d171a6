# -----------------------------------------------------------------------------
# clock_repair.tcl    SRAM clocks, port budgets and timing repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set fanout_limit 8

# =============================================================================
# SRAM clocks on the register tree
# =============================================================================

# Each SRAM clock pin joins the tree on a net one or two levels above the
# leaves that clock its bank output registers, so that the SRAM is clocked
# no later than the registers that take its data. Of the nets with room for
# one more pin, the one that clocks the SRAM earliest against those registers
# is kept, judged on the placement's estimated parasitics.
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Net at the input of each buffer that drives one of the given nets
proc nets_above {nets} {
  set above [dict create]
  foreach net $nets {
    foreach driver [$net getITerms] {
      set buffer [$driver getInst]
      if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        dict set above [[$buffer findITerm A] getNet] 1
      }
    }
  }
  dict keys $above
}

proc arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set clock_pin [$sram findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    utl::error FLW 1011 "[$sram getName]/A_CLK was not taken off before the clock tree"
  }
  regexp {u_(exp|stim)[01]_bank[01]} [$sram getName] bank
  set pin_box [$clock_pin getBBox]

  # Clock pins and leaf nets of the bank output registers
  set register_clocks {}
  set leaves {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [input_pins [$iterm getNet]] {
      set register [$load getInst]
      if {[string match "*${bank}*dout_q*" [$register getName]]} {
        lappend register_clocks [$register findITerm CLK]
        lappend leaves [[$register findITerm CLK] getNet]
      }
    }
  }
  set level1 [nets_above [lsort -unique $leaves]]
  set level2 [nets_above $level1]

  # The three nets nearest the pin at each level, among those with room
  set candidates {}
  foreach level [list $level1 $level2] {
    set near {}
    foreach net $level {
      set pins [input_pins $net]
      if {[llength $pins] >= $fanout_limit} {
        continue
      }
      set distance ""
      foreach pin $pins {
        set box [[$pin getInst] getBBox]
        set span [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        if {$distance eq "" || $span < $distance} {
          set distance $span
        }
      }
      lappend near [list $distance $net]
    }
    foreach entry [lrange [lsort -integer -index 0 $near] 0 2] {
      lappend candidates $entry
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 1012 "no tree net above the output registers of [$sram getName] has room for its clock"
  }

  # Each candidate tried in turn, the best margin kept
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate distance net
    $clock_pin connect $net
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap iterm $register_clocks {arrival $iterm}]]
    set margin [expr {$earliest - [arrival $clock_pin]}]
    if {$chosen eq "" || $margin > [lindex $chosen 0]} {
      set chosen [list $margin $net $distance]
    }
    $clock_pin disconnect
  }
  lassign $chosen margin net distance
  $clock_pin connect $net
  utl::info FLW 1013 [format "%s/A_CLK on %s, %.0f um from its nearest load, %+.0f ps before its earliest output register" \
    [$sram getName] [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] [expr {1000 * $margin}]]
}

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
