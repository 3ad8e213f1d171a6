# -----------------------------------------------------------------------------
# metal_timing.tcl    timing of the changed paths, extracted
# -----------------------------------------------------------------------------

source flow/metal_common.tcl
read_record $::env(ECO_RECORD)

source flow/global_route.tcl
set_propagated_clock [all_clocks]

set reports $::env(ECO_REPORTS)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/metal_timing.spef
read_spef $reports/metal_timing.spef

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match {sg13g2_[sd][dfl]*} [$master getName]]
        || [string match *lgcp* [$master getName]]}
}

proc is_clock_pin {iterm} {
  string match *CLK [[$iterm getMTerm] getName]
}

# Checks whose paths cross a changed net: inputs of sequential cells and
# output ports reached through logic, and for a cell whose clock a changed
# net reaches, its other inputs and the checks that its output reaches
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

set changed [changed_nets $::base_nets]
set endpoints [touched_endpoints $changed]

puts "\n=== [llength $endpoints] endpoints on changed paths"
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
  report_checks -path_delay max -corner $corner -to $endpoints -format end -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack
  report_checks -path_delay min -corner $corner -to $endpoints -format end -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack
  report_checks -path_delay max -corner $corner -to $endpoints -group_path_count 1 -fields {slew cap fanout}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# =============================================================================
# Checks
# =============================================================================

set setup_fails 0
set hold_fails 0
set worst_setup ""
set worst_hold ""
foreach pin $endpoints {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup < 0} {
    incr setup_fails
  }
  if {$hold < 0} {
    incr hold_fails
  }
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + [sta::max_fanout_violation_count]}]

set channel [open $reports/metal_timing.txt w]
puts $channel [format "changed nets          %6d" [llength $changed]]
puts $channel [format "endpoints on them     %6d" [llength $endpoints]]
puts $channel [format "worst setup slack     %9.3f ns" $worst_setup]
puts $channel [format "worst hold slack      %9.3f ns" $worst_hold]
puts $channel [format "setup failures        %6d" $setup_fails]
puts $channel [format "hold failures         %6d" $hold_fails]
puts $channel [format "limit violations      %6d" $limits]
close $channel

if {$setup_fails + $hold_fails > 0} {
  utl::error FLW 1371 "$setup_fails setup and $hold_fails hold failures on changed paths"
}
if {$limits > 0} {
  utl::error FLW 1372 "$limits slew, load or fanout violations"
}
utl::info FLW 1373 [format "Changed paths meet setup (%.3f ns) and hold (%.3f ns) at every corner" \
  $worst_setup $worst_hold]
