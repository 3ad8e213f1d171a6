# -----------------------------------------------------------------------------
# period_probe.tcl    endpoint classes of a layout at another period
# -----------------------------------------------------------------------------

source scripts/timing_corner.tcl

load_corner

# =============================================================================
# Classes
# =============================================================================

# Endpoint classes by register or pin name, first match wins
set classes {
  crc16       {*crc*}
  bank_output {*u_*_bank?.dout_q*}
  fill_ready  {u_exp_buffer.u_control.ready_q*}
  lines_owed  {u_packet_checker.lines_owed*}
  gate_enable {u_cdc_bridge.u_config_gate.u_cell/GATE}
}
set near $::env(PROBE_NEAR)

proc class_of {pin} {
  foreach {name pattern} $::classes {
    if {[string match $pattern $pin]} {
      return $name
    }
  }
  return other
}

# =============================================================================
# Setup endpoints of clk
# =============================================================================

set worst  [dict create]
set below  [dict create]
set failed [dict create]
set count  [dict create]
foreach {name pattern} [concat $classes {other *}] {
  dict set below  $name 0
  dict set failed $name 0
  dict set count  $name 0
}

foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -to [get_clocks clk] -unique_paths_to_endpoint] {
  set end   [get_full_name [$path pin]]
  set slack [expr {[$path slack] * 1e9}]
  set class [class_of $end]
  if {[info exists seen($end)] && $seen($end) <= $slack} {
    continue
  }
  if {![info exists seen($end)]} {
    dict incr count $class
  } elseif {$seen($end) >= $near && $slack < $near} {
    dict incr below $class -1
  }
  set seen($end) $slack
  if {$slack < $near} {
    dict incr below $class
  }
  if {$slack < 0} {
    dict incr failed $class
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $end [get_full_name [$path startpoint]]]
  }
}

puts [format "%-12s %9s %9s %9s %9s  %s" class endpoints below_$near failing worst_ns "endpoint (start)"]
foreach {name pattern} [concat $classes {other *}] {
  if {![dict exists $worst $name]} {
    puts [format "%-12s %9d %9s %9s %9s  %s" $name 0 - - - "no endpoint"]
    continue
  }
  lassign [dict get $worst $name] slack end start
  puts [format "%-12s %9d %9d %9d %9.3f  %s (%s)" $name [dict get $count $name] [dict get $below $name] \
          [dict get $failed $name] $slack $end $start]
}

# =============================================================================
# Worst path of each class
# =============================================================================

foreach {name pattern} [concat $classes {other *}] {
  if {![dict exists $worst $name]} {
    continue
  }
  set end [lindex [dict get $worst $name] 1]
  puts "\n=== $name"
  set pin [sta::find_pin $end]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_ports $end]
  }
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
