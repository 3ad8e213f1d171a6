# -----------------------------------------------------------------------------
# clock_repair.tcl    SRAM clocks, port budgets and timing repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set fanout_limit 8

# =============================================================================
# SRAM clocks on the register tree
# =============================================================================

# Each SRAM clock pin joins the tree one level above the leaves that clock
# its bank output registers, on the net of that level nearest the pin, so the
# SRAM is clocked one buffer earlier than the registers that take its data.
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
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

  # Nets that drive the leaf buffers of the bank output registers
  set parents [dict create]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [input_pins [$iterm getNet]] {
      set register [$load getInst]
      if {![string match "*${bank}*dout_q*" [$register getName]]} {
        continue
      }
      set leaf [[$register findITerm CLK] getNet]
      foreach driver [$leaf getITerms] {
        set buffer [$driver getInst]
        if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          dict set parents [[[$buffer findITerm A] getNet] getName] 1
        }
      }
    }
  }

  # The nearest of them with room for one more pin
  set chosen ""
  foreach name [dict keys $parents] {
    set net [$block findNet $name]
    set pins [input_pins $net]
    if {[llength $pins] >= $fanout_limit} {
      continue
    }
    foreach pin $pins {
      set box [[$pin getInst] getBBox]
      set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
      if {$chosen eq "" || $distance < [lindex $chosen 0]} {
        set chosen [list $distance $net]
      }
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 1012 "no tree net above the output registers of [$sram getName] has room for its clock"
  }
  lassign $chosen distance net
  $clock_pin connect $net
  utl::info FLW 1013 [format "%s/A_CLK on %s, %.0f um from its nearest leaf buffer" \
    [$sram getName] [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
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
