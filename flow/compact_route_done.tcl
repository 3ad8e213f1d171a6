# -----------------------------------------------------------------------------
# compact_route_done.tcl    SRAM feeds, ports and hold on the routed layout
# -----------------------------------------------------------------------------

source flow/lpb_clock_common.tcl
source flow/g140_clock_common.tcl

# The global routes' estimates read some port registers' clocks 0.15 ns off
# the extraction, so the port registers are trimmed once more on the routed
# wires, extracted as sign-off extracts them: the kit's rules, sign-off's cut
# resistances and its capacitance factor for the slow corner. Early
# registers get delay buffers and late ones a stronger leaf driver. No
# register moves, since a moved one loads its new leaf and came out late
# again in run N3. Only the nets that change are routed again, and hold,
# which the trim moves (-0.018 ns in run N4), is repaired after it.
set tech [ord::get_db_tech]
set saved {}
foreach {layer ohms} $::env(LPB_RCX_CUTS) {
  set cut [$tech findLayer $layer]
  lappend saved $cut [$cut getResistance]
  $cut setResistance $ohms
}

# Extracted wires for both corners of the flow, each with its factor
proc extract_corners {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LPB_RCX_RULES)
  set raw $::env(RESULTS_DIR)/port_trim_raw.spef
  write_spef $raw
  foreach {corner scale} [list slow $::env(LPB_RCX_SLOW_SCALE) fast $::env(LPB_RCX_FAST_SCALE)] {
    set scaled $::env(RESULTS_DIR)/port_trim_$corner.spef
    set input [open $raw]
    set output [open $scaled w]
    set units 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $scale PF"
        incr units
      }
      puts $output $line
    }
    close $input
    close $output
    if {$units != 1} {
      utl::error FLW 1561 "found $units capacitance unit lines of 1 PF in $raw"
    }
    read_spef -corner $corner $scaled
  }
}

set registers [port_registers]

# Each SRAM clock must lead the bank's output registers by the aim, late
# SRAM clock against early registers with the derates, at the slow corner
# on the extracted wires. In 2.0 the tree stage's estimate gave u_stim1_bank1 540 ps, and
# the edge repair then fed the upper west quadrant through a chain of
# repeaters that left it 168 ps (run C3). A bank short of the aim has its
# SRAM clock buffer fed from the first net up its chain, through buffers
# alone and where the net has room, that gives the aim; the buffer's input
# is timed unwired.
proc sram_lead {macro} {
  set prefix [string range [$macro getName] 0 end-[string length .u_macro]]
  set earliest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}.dout_q*" [$inst getName]]} {
      set arrival [late_arrival [$inst findITerm CLK]]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 1583 "[$macro getName] has no bank output register"
  }
  expr {$earliest * $::early_factor - [late_arrival [$macro findITerm A_CLK]]}
}

# The registers' early arrival at the slow corner from their late one, since
# the constraints derate every clock cell and wire by 0.95 early and 1.05 late
set ::early_factor [expr {0.95 / 1.05}]

proc feed_srams {aim} {
  set fed 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set lead [sram_lead $macro]
    if {$lead >= $aim} {
      continue
    }
    set buffer [[driver_of [[$macro findITerm A_CLK] getNet]] getInst]
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set net $feed
    set chosen ""
    for {set level 0} {$level < 8 && $chosen eq ""} {incr level} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {[llength [input_pins $net]] >= $::load_limit} {
        continue
      }
      $input disconnect
      $input connect $net
      set after [sram_lead $macro]
      $input disconnect
      $input connect $feed
      if {$after >= $aim} {
        set chosen [list $net $after]
      }
    }
    if {$chosen ne ""} {
      lassign $chosen net after
      $input disconnect
      $input connect $net
      incr fed
      utl::info FLW 1584 [format "%s leads its output registers by %.0f ps, its clock buffer %s fed from %s, about %.0f ps" \
        [$macro getName] [expr {1000 * $lead}] [$buffer getName] [$net getName] [expr {1000 * $after}]]
    } else {
      utl::warn FLW 1585 [format "%s leads its output registers by %.0f ps, and no net up its chain gives %.0f ps" \
        [$macro getName] [expr {1000 * $lead}] [expr {1000 * $aim}]]
    }
    $buffer setDoNotTouch $held
  }
  return $fed
}

extract_corners
global_route -start_incremental
set fed [feed_srams $::env(COMPACT_SRAM_LEAD_AIM)]
set removed [remove_idle_cells]
detailed_placement
global_route -end_incremental
utl::info FLW 1586 "$fed SRAM clocks fed from higher up on the routed wires, $removed idle cells removed"
if {$fed > 0} {
  set arguments [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_sram.rpt {*}$arguments
}

# Port registers outside the groups that the routed wires show late move up
# their subtrees, early ones get a delay buffer, and the nets they leave and
# join are routed again
extract_corners
global_route -start_incremental
set raised [raise_ports $registers [grouped_pins]]
set delayed [delay_ports $registers [grouped_pins] $::env(G140_PORT_EARLY_CELLS)]
set removed [remove_idle_cells]
detailed_placement
global_route -end_incremental
utl::info FLW 1563 "$raised port registers outside the groups moved up on the routed wires and $delayed delay\
  buffers added, $removed idle cells removed"
if {$raised + $delayed > 0} {
  set arguments [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_raise.rpt {*}$arguments
}

for {set round 1} {$round <= $::env(G140_ROUTE_TRIM_ROUNDS)} {incr round} {
  extract_corners
  global_route -start_incremental
  lassign [trim_ports $registers $::env(LPB_PORT_SKEW_AIM) 1 0] delayed moved
  set removed [remove_idle_cells]
  detailed_placement
  global_route -end_incremental
  utl::info FLW 1562 "Round $round on the routed wires: $delayed clock cells added, $moved registers moved,\
    $removed idle cells removed"
  if {$delayed + $moved == 0} {
    break
  }
  set arguments [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_ports.rpt {*}$arguments
}

# Hold, which the trim moved, repaired on the extracted wires, the changed
# nets routed again
extract_corners
global_route -start_incremental
repair_timing -hold -hold_margin $::env(LPB_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
set arguments [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt {*}$arguments

# The offsets and slack as they end, with no change made
extract_corners
trim_ports $registers 1000.0 0
report_worst_slack -min
report_worst_slack -max

foreach {cut ohms} $saved {
  $cut setResistance $ohms
}
