# -----------------------------------------------------------------------------
# port_arc_paths.tcl    launch paths behind each output's early arc
# -----------------------------------------------------------------------------

set mode    $::env(MODE)
set corner  $::env(CORNER)
set side    $::env(SIDE)
set figures $::env(FIGURES)
set outputs {tx_data[*] tx_valid[*] fill_exp_ready fill_stim_ready hreadyout hresp hrdata[*] irq}

proc stop {text} {
  puts "port paths ($::mode, $::corner): $text"
  exit 1
}

foreach file [concat $::env(SDC) [expr {$side eq "view" ? [list $::env(LIBERTY) $::env(TOP_NETLIST)] : $figures}]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

proc earliest_at {name} {
  set pin [sta::find_pin $name]
  set values {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# =============================================================================
# View
# =============================================================================

# The timing model in a top of the same ports, with the clocks, derate and
# loads of the model's own constraints, as the port arc check times it. An
# output's arrival needs no port delay.
if {$side eq "view"} {
  read_liberty $::env(LIBERTY)
  read_verilog $::env(TOP_NETLIST)
  link_design arcs_top

  set channel [open $::env(SDC)]
  set command ""
  foreach line [split [read $channel] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*(create_clock|set_timing_derate|set_load)\s} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
  close $channel
  set_propagated_clock [all_clocks]

  set channel [open $figures w]
  foreach port [get_ports $outputs] {
    set early [earliest_at [get_full_name $port]]
    if {$early eq ""} {
      close $channel
      stop "[get_full_name $port] has no early arrival in the view"
    }
    puts $channel [format "%s\t%.6f" [get_full_name $port] $early]
  }
  close $channel
  puts "port paths: view figures of $mode at $corner written to $figures"
  exit 0
}

# =============================================================================
# Block
# =============================================================================

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# A sharp edge at one clock pin, to see what the slow one costs
if {[info exists ::env(ASSIGNED_EDGE)] && [string trim $::env(ASSIGNED_EDGE)] ne ""} {
  lassign $::env(ASSIGNED_EDGE) edge_pin edge_slew
  set_assigned_transition $edge_slew [get_pins $edge_pin]
  puts "edge at $edge_pin assigned $edge_slew ns"
}

set view_figures [dict create]
set channel [open $figures]
foreach line [split [string trim [read $channel]] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
    close $channel
    stop "unreadable line in $figures: $line"
  }
  dict set view_figures {*}$fields
}
close $channel
if {[dict size $view_figures] == 0} {
  stop "$figures holds no figures"
}

set block [ord::get_db_block]

# The slowest edge on a register's clock path, walked back from its clock pin
proc slowest_clock_edge {register} {
  set inst [$::block findInst $register]
  set term [$inst findITerm CLK]
  set worst 0.0
  set worst_pin ""
  while {$term ne "NULL" && $term ne ""} {
    set pin [sta::find_pin [$term getName]]
    set slew [get_property $pin slew_min_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_pin [$term getName]
    }
    set net [$term getNet]
    set term ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set term $input
          }
        }
      }
    }
  }
  list $worst [string map {\\ {}} $worst_pin]
}

proc register_of {end} {
  regsub {/[A-Z_]+$} [get_full_name [get_property $end startpoint]] {} name
  return $name
}

proc end_arrival {end} {
  get_property [lindex [get_property $end points] end] arrival
}

# Where the output delay refers to a register clock pin inside the block, each
# launch gets its own reconvergence credit, so the path with the least hold
# slack need not be the earliest.
set rows {}
foreach port [get_ports $outputs] {
  set name [get_full_name $port]
  if {![dict exists $view_figures $name]} {
    stop "$name has no view figure in $figures"
  }
  set ends [find_timing_paths -to $port -path_delay min -group_path_count 1000 -endpoint_path_count 50 \
              -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    stop "$name has no early path"
  }
  set least [lindex $ends 0]
  set earliest $least
  foreach end $ends {
    if {[end_arrival $end] < [end_arrival $earliest]} {
      set earliest $end
    }
  }
  set arrival [earliest_at $name]
  if {abs([end_arrival $earliest] - $arrival) > 1e-4} {
    stop "$name: no path of the 50 reaches the earliest arrival of $arrival ns"
  }
  set row [list $name [dict get $view_figures $name]]
  foreach end [list $least $earliest] {
    set register [register_of $end]
    lassign [slowest_clock_edge $register] edge edge_pin
    lappend row [end_arrival $end] $register [expr {-1e9 * [$end check_crpr]}] [get_property $end slack] $edge $edge_pin
  }
  lappend rows $row
}

# =============================================================================
# Report
# =============================================================================

puts ""
puts "Early arcs of $mode at $corner in ns, the least-slack path against the earliest arrival"
puts [format "%-16s %8s %8s %8s %9s %9s %9s" Port View Least Earliest "Lst-erl" "View-lst" "View-erl"]
set largest_least 0.0
set largest_earliest 0.0
foreach row $rows {
  lassign $row name view least_arrival - - - - - earliest_arrival
  set by_least [expr {1000 * ($view - $least_arrival)}]
  set by_earliest [expr {1000 * ($view - $earliest_arrival)}]
  if {abs($by_least) > abs($largest_least)} {
    set largest_least $by_least
    set largest_least_port $name
  }
  if {abs($by_earliest) > abs($largest_earliest)} {
    set largest_earliest $by_earliest
    set largest_earliest_port $name
  }
  if {abs($least_arrival - $earliest_arrival) > 0.0005} {
    puts [format "%-16s %8.4f %8.4f %8.4f %+9.1f %+9.1f %+9.1f" $name $view $least_arrival $earliest_arrival \
            [expr {1000 * ($least_arrival - $earliest_arrival)}] $by_least $by_earliest]
  }
}
puts "Only ports whose two paths differ are listed. Differences are in ps."
set gaps [lmap row $rows { expr {1000 * ([lindex $row 2] - [lindex $row 8])} }]
set widest [tcl::mathfunc::max {*}$gaps]
puts [format "largest gap between the least-slack path and the earliest: %.1f ps at %s" $widest \
        [lindex [lindex $rows [lsearch -exact $gaps $widest]] 0]]

puts ""
puts "Launch registers of the listed ports, with reconvergence credit, hold slack and the slowest clock path edge"
puts [format "%-16s %-8s %-44s %7s %7s %6s  %s" Port Path Register Credit Slack Edge "At pin"]
foreach row $rows {
  lassign $row name - least_arrival - - - - - earliest_arrival
  if {abs($least_arrival - $earliest_arrival) <= 0.0005} {
    continue
  }
  foreach label {least earliest} first {2 8} {
    lassign [lrange $row $first [expr {$first + 5}]] - register credit slack edge edge_pin
    puts [format "%-16s %-8s %-44s %7.4f %7.4f %6.3f  %s" $name $label $register $credit $slack $edge $edge_pin]
  }
}

puts ""
puts [format "largest view difference from the least-slack path: %+.1f ps at %s" $largest_least $largest_least_port]
puts [format "largest view difference from the earliest arrival: %+.1f ps at %s" $largest_earliest $largest_earliest_port]
puts "port paths of $mode at $corner: [llength $rows] outputs"
