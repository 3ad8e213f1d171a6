# -----------------------------------------------------------------------------
# eco_repair.tcl    timing of the touched paths, with slew and hold repair
# -----------------------------------------------------------------------------

source flow/eco_common.tcl
read_record $::env(ECO_RECORD)

source flow/global_route.tcl
set_propagated_clock [all_clocks]

set reports $::env(ECO_REPORTS)
set margin  $::env(HOLD_SLACK_MARGIN)

proc extract_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_REPORTS)/eco_repair.spef
  read_spef $::env(ECO_REPORTS)/eco_repair.spef
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match {sg13g2_[sd][dfl]*} [$master getName]]
        || [string match *lgcp* [$master getName]]}
}

proc is_clock_pin {iterm} {
  string match *CLK [[$iterm getMTerm] getName]
}

# Every check whose paths cross a touched net: the inputs of the sequential
# cells and the output ports that those nets reach through logic, and for a
# cell whose clock they reach, its other inputs and the checks that its output
# reaches in turn.
proc touched_endpoints {nets} {
  set endpoints [dict create]
  set ports {}
  set seen [dict create]
  set queue $nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [get_ports [database_name [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_sequential $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } elseif {![is_clock_pin $iterm]} {
        dict set endpoints $iterm 1
      } else {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && ![is_clock_pin $pin]} {
            dict set endpoints $pin 1
          } elseif {[$pin isOutputSignal]} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  set pins [lmap iterm [dict keys $endpoints] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    sta::find_pin [$iterm getName]
  }]
  concat $pins [lsort -unique $ports]
}

proc report_touched {title endpoints} {
  puts "\n=== $title: [llength $endpoints] endpoints on touched paths"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
    report_checks -path_delay max -corner $corner -to $endpoints -format end -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack
    report_checks -path_delay min -corner $corner -to $endpoints -format end -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}
}

# New cells of this step placed, and the nets they changed routed again
proc place_and_route {snapshot cells_before} {
  set cells {}
  foreach inst [new_cells] {
    if {$inst ni $cells_before} {
      lappend cells $inst
    }
  }
  place_new_cells $cells
  route_nets [changed_nets $snapshot]
  extract_timing
}

extract_timing
set endpoints [touched_endpoints [changed_nets $::base_nets]]
report_touched "Before repair" $endpoints

# =============================================================================
# Slew, load and fanout
# =============================================================================

# A touched net over a limit gets one buffer in front of the loads that the
# ECO added to it, so that the 1.0 loads keep their wire. On a net that was
# full already, the nearest 1.0 loads join them until the net is back within
# the fanout limit.
proc net_over_limit {net} {
  set report $::env(ECO_REPORTS)/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets [$net getName]] > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  string match *VIOLATED* $text
}

set buffer_cell sg13g2_buf_2
set split 0
if {[limit_violations] > 0} {
  set snapshot [pin_snapshot]
  set cells_before [new_cells]
  foreach net [changed_nets $::base_nets] {
    if {![net_over_limit $net]} {
      continue
    }
    set base_pins [expr {[dict exists $::base_nets [$net getName]] ? [dict get $::base_nets [$net getName]] : {}}]
    set added {}
    set kept {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $base_pins} {
        lappend kept $iterm
      } else {
        lappend added $iterm
      }
    }
    if {[llength $added] == 0} {
      utl::error FLW 1176 "[$net getName] is over a limit, but the ECO added no load to it"
    }
    set xs [lmap iterm $added {lindex [center [$iterm getInst]] 0}]
    set ys [lmap iterm $added {lindex [center [$iterm getInst]] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set extra [expr {[llength $kept] + 1 - $fanout_limit}]
    if {$extra > 0} {
      set near [lsort -integer -index 0 [lmap iterm $kept {list [distance $middle [center [$iterm getInst]]] $iterm}]]
      foreach entry [lrange $near 0 [expr {$extra - 1}]] {
        lappend added [lindex $entry 1]
      }
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $added {sta::find_pin [$iterm getName]}] \
      -buffer_name eco_split -net_name eco_split_net \
      -location [lmap value $middle {expr {$value / double($dbu)}}]
    utl::info FLW 1177 "[$net getName]: [llength $added] loads behind a new $buffer_cell"
    incr split
  }
  if {$split > 0} {
    place_and_route $snapshot $cells_before
    set endpoints [touched_endpoints [changed_nets $::base_nets]]
  }
}

# =============================================================================
# Hold
# =============================================================================

# A delay cell goes in front of each endpoint on a touched net whose hold
# slack is under the flow's margin. A gap of up to 0.1 ns takes the small
# cell (about 0.1 ns at the fast corner), a larger one the large cell (about
# 0.25 ns). Each round is timed again, with the new short nets unextracted.
set delay_small sg13g2_dlygate4sd1_1
set delay_large sg13g2_dlygate4sd3_1
set snapshot [pin_snapshot]
set cells_before [new_cells]
set inserted 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach pin $endpoints {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set slack [get_property $pin slack_min]
    if {$slack < $margin && !([dict exists $::base_nets [$net getName]]
                              && [dict get $::base_nets [$net getName]] eq [net_pins $net])} {
      lappend short [list $pin $slack]
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach entry $short {
    lassign $entry pin slack
    set cell [expr {$margin - $slack > 0.1 ? $delay_large : $delay_small}]
    set load [[$block findITerm [get_full_name $pin]] getInst]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net \
      -location [lmap value [center $load] {expr {$value / double($dbu)}}]
    incr inserted
  }
  utl::info FLW 1171 "Hold round $round: [llength $short] endpoints under $margin ns"
}
if {$inserted > 0} {
  place_and_route $snapshot $cells_before
  set endpoints [touched_endpoints [changed_nets $::base_nets]]
}

# =============================================================================
# Checks
# =============================================================================

report_touched "After repair" $endpoints

set setup_fails 0
set hold_fails 0
set hold_short 0
foreach pin $endpoints {
  if {[get_property $pin slack_max] < 0} {
    incr setup_fails
  }
  set slack [get_property $pin slack_min]
  if {$slack < 0} {
    incr hold_fails
  } elseif {$slack < $margin} {
    incr hold_short
  }
}
if {$hold_short > 0} {
  utl::warn FLW 1172 "$hold_short touched endpoints meet hold by less than $margin ns"
}
if {$setup_fails + $hold_fails > 0} {
  utl::error FLW 1173 "$setup_fails setup and $hold_fails hold failures on touched paths"
}
if {[limit_violations] > 0} {
  utl::error FLW 1174 "[limit_violations] slew, load or fanout violations are left"
}
utl::info FLW 1175 "Touched paths meet setup and hold at every corner; $split nets split, $inserted hold cells added"

write_db $::env(ECO_OUTPUT)
