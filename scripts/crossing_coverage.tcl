# -----------------------------------------------------------------------------
# crossing_coverage.tcl    clk and hclk crossings held to their exceptions
# -----------------------------------------------------------------------------

source scripts/layout_regions.tcl

set clocks {clk hclk}
set uncovered {}

proc uncovered {text} {
  lappend ::uncovered $text
  puts "UNCOVERED: $text"
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# =============================================================================
# Layout, corner and mode
# =============================================================================

foreach name {DEF PLATFORM_DIR LIB_FILES SDC_FILES MODE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 1641 "crossing coverage: $name is not set"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]
foreach file [concat $::env(DEF) $::env(LIB_FILES) $::env(SDC_FILES) $spef] {
  if {![file isfile $file] || ![file readable $file]} {
    utl::error FLW 1642 "crossing coverage: cannot read $file"
  }
}
set mode $::env(MODE)

set_thread_count $::env(NUM_CORES)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
load_layout
if {$spef ne ""} {
  read_spef $spef
}

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    utl::error FLW 1643 "crossing coverage: the constraints define no clock $clock"
  }
  set registers($clock) [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set registers($clock) [get_full_name $cell] 1
  }
  if {[dict size $registers($clock)] == 0} {
    utl::error FLW 1644 "crossing coverage: no register is clocked by $clock"
  }
}

# =============================================================================
# Netlist helpers
# =============================================================================

# Flip-flops, latches, clock gates and macros end a walk; other cells with
# timing views pass it on
proc is_sequential {instance} {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    return 0
  }
  set name [$cell name]
  if {![info exists ::sequential($name)]} {
    set lib_cell [get_lib_cells -of_objects $instance]
    set ::sequential($name) [expr {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory]}]
  }
  return $::sequential($name)
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc load_vertex {pin} {
  lindex [$pin vertices] 0
}

proc driver_vertex {pin} {
  lindex [$pin vertices] end
}

# Cell arcs that the timer keeps in this mode, from an input pin (out) or
# into an output pin (in). Arcs cut by case analysis or set_disable_timing
# are left out.
proc cell_arcs {pin direction} {
  if {$direction eq "out"} {
    set iterator [[load_vertex $pin] out_edge_iterator]
  } else {
    set iterator [[driver_vertex $pin] in_edge_iterator]
  }
  set pins {}
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge role] eq "wire" || [sta::timing_role_is_check [$edge role]]
        || [$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_loop]} {
      continue
    }
    lappend pins [expr {$direction eq "out" ? [$edge to_pin] : [$edge from_pin]}]
  }
  $iterator finish
  return $pins
}

# A pin that the timer checks against a clock: setup, hold, recovery or
# removal into it
proc has_check {pin} {
  set iterator [[load_vertex $pin] in_edge_iterator]
  set found 0
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[sta::timing_role_is_check [$edge role]] && ![$edge is_disabled_constant] && ![$edge is_disabled_constraint]} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

# Clocks at the clock pins of a cell
proc cell_clocks {instance} {
  set name [get_full_name $instance]
  if {![info exists ::cell_clocks($name)]} {
    set found {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend found {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
      }
    }
    set ::cell_clocks($name) [lsort -unique $found]
  }
  return $::cell_clocks($name)
}

# An output port carries no clock pin, so its clocks are those of the output
# delays that the timer checks it against
proc port_clocks {port} {
  set found {}
  foreach end [sta::find_timing_paths -to $port -path_delay max -unconstrained \
                 -group_path_count 100 -endpoint_path_count 100] {
    set clock [$end target_clk]
    if {$clock ne "NULL" && $clock ne ""} {
      lappend found [get_name $clock]
    }
  }
  lsort -unique $found
}

# =============================================================================
# Fan-out of every register
# =============================================================================

# From the outputs of each clock's registers through combinational cells to
# the first register, clock gate, macro or output port. Each endpoint keeps
# the clocks that launch into it. A pin held constant by case analysis ends
# the walk, since no path of this mode passes it.
set launches [dict create]
set clock_pins [dict create]
set ends [dict create]

foreach clock $clocks {
  array unset seen
  set queue [all_registers -clock $clock -output_pins]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set driver [lindex $queue $index]
    set name [get_full_name $driver]
    if {[info exists seen($name)] || [constant $driver]} {
      continue
    }
    set seen($name) 1
    set net [$driver net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach load [sta::net_load_pins $net] {
      set end [get_full_name $load]
      if {[$load is_top_level_port]} {
        dict set ends $end $load
        dict lappend launches $end $clock
        continue
      }
      set instance [$load instance]
      if {[is_sequential $instance]} {
        if {[get_property $load is_clock]} {
          dict set clock_pins $end $clock
        } elseif {[has_check $load]} {
          dict set ends $end $load
          dict lappend launches $end $clock
        }
        continue
      }
      foreach output [cell_arcs $load out] {
        lappend queue $output
      }
    }
  }
}

if {[dict size $ends] == 0} {
  utl::error FLW 1645 "crossing coverage: the walk reached no endpoint"
}
dict for {pin clock} $clock_pins {
  puts "note: data launched by $clock reaches the clock pin $pin"
}

# =============================================================================
# Start registers of each crossing
# =============================================================================

# Back from an endpoint through the same cell arcs to the registers of one
# clock
proc start_registers {end clock} {
  set starts {}
  set queue [list $end]
  array set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach driver [sta::net_driver_pins $net] {
      set name [get_full_name $driver]
      if {[info exists seen($name)] || [$driver is_top_level_port] || [constant $driver]} {
        continue
      }
      set seen($name) 1
      set instance [$driver instance]
      if {[is_sequential $instance]} {
        if {[dict exists $::registers($clock) [get_full_name $instance]]} {
          lappend starts $instance
        }
        continue
      }
      lappend queue {*}[cell_arcs $driver in]
    }
  }
  return $starts
}

set crossings {}
dict for {end pin} $ends {
  if {[$pin is_top_level_port]} {
    set captures [port_clocks $pin]
    set kind port
  } else {
    set captures [cell_clocks [$pin instance]]
    set kind [get_property $pin lib_pin_name]
  }
  foreach launch [lsort -unique [dict get $launches $end]] {
    foreach capture $captures {
      if {$capture eq $launch || $capture ni $clocks} {
        continue
      }
      set starts [start_registers $pin $launch]
      if {[llength $starts] == 0} {
        utl::error FLW 1646 "crossing coverage: no $launch register found back from $end"
      }
      foreach start $starts {
        lappend crossings [list $launch $start $capture $pin $kind]
      }
    }
  }
}

# =============================================================================
# Exceptions on each crossing
# =============================================================================

# Setup must be bounded by a max delay, and hold must not be checked. The
# timer answers for each start register and endpoint, so every exception
# that the constraints set, in whatever form, is taken as it applies.
set covered_ends [dict create]
set table {}

foreach crossing $crossings {
  lassign $crossing launch start capture pin kind
  set start_name [get_full_name $start]
  set end_name [get_full_name $pin]

  set faults {}
  set setup_ends [sta::find_timing_paths -from [list $start] -to [list $pin] -path_delay max \
                    -group_path_count 100 -endpoint_path_count 100]
  if {[llength $setup_ends] == 0} {
    lappend faults "setup not bounded"
  }
  foreach path_end $setup_ends {
    if {![$path_end is_path_delay]} {
      lappend faults "setup timed as a synchronous path, slack [ns [$path_end slack]] ns"
      break
    }
  }

  set hold_ends [sta::find_timing_paths -from [list $start] -to [list $pin] -path_delay min \
                   -group_path_count 100 -endpoint_path_count 100]
  foreach path_end $hold_ends {
    if {[$path_end is_path_delay]} {
      lappend faults "hold bounded by a min delay, slack [ns [$path_end slack]] ns"
    } else {
      lappend faults "hold timed as a synchronous path, slack [ns [$path_end slack]] ns"
    }
    break
  }

  if {[llength $faults] > 0} {
    uncovered "$launch $start_name to $end_name ($capture): [join $faults {, }]"
    dict set covered_ends $end_name 0
  } elseif {![dict exists $covered_ends $end_name]} {
    dict set covered_ends $end_name 1
  }
  lappend table [list $launch $start_name $capture $end_name $kind [expr {[llength $faults] == 0}]]
}

if {[info exists ::env(RESULT)] && $::env(RESULT) ne ""} {
  set file [open $::env(RESULT) w]
  puts $file [join {launch start capture end pin covered} \t]
  foreach row [lsort -index 3 $table] {
    puts $file [join $row \t]
  }
  close $file
}

# =============================================================================
# Summary
# =============================================================================

set groups [dict create]
foreach row $table {
  lassign $row launch start capture end kind
  dict set groups "$launch $capture $kind" $end [dict get $covered_ends $end]
}

puts ""
puts [format "Crossings in %s mode: %d endpoints from %d launch registers, %d pairs" $mode [dict size $covered_ends] \
        [llength [lsort -unique [lmap row $table {lindex $row 1}]]] [llength $table]]
puts [format "  %-6s %-6s %-10s %9s %9s" launch capture "end pin" endpoints covered]
foreach group [lsort [dict keys $groups]] {
  set ends [dict get $groups $group]
  set good [llength [lsearch -all -exact [dict values $ends] 1]]
  puts [format "  %-6s %-6s %-10s %9d %9d" {*}$group [dict size $ends] $good]
}
set good [llength [lsearch -all -exact [dict values $covered_ends] 1]]
puts [format "Covered: %d of %d crossing endpoints; %d start and end pairs uncovered" \
        $good [dict size $covered_ends] [llength $uncovered]]

if {[dict size $covered_ends] == 0} {
  utl::error FLW 1647 "crossing coverage: no path between clk and hclk was found in $mode mode"
}
if {[llength $uncovered] > 0} {
  utl::error FLW 1648 "crossing coverage: [llength $uncovered] crossings in $mode mode are not covered by an exception"
}
