# -----------------------------------------------------------------------------
# power_by_corner.tcl    workload power of the final layout at one corner
# -----------------------------------------------------------------------------

set design $::env(DESIGN)
set corner $::env(CORNER)

# The physical netlist connects the cells' supply pins, which the cell
# Liberty does not list
suppress_msg 201

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# =============================================================================
# Activity
# =============================================================================

# The sign-off run stores the workload's toggle density (per second) and
# duty of every pin and port as Tcl data. The file is read as data only.
set channel [open $::env(ACTIVITY)]
set text [read $channel]
close $channel
set activity [dict create]
foreach {line name density duty} [regexp -all -inline -line {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $text] {
  dict set activity [string map {\\ {}} $name] [list $density $duty]
}
unset text
if {[dict size $activity] == 0} {
  puts "FAULT activity: $::env(ACTIVITY) holds no activity"
  exit 1
}

# Names are matched as the sign-off run wrote them, with dots for slashes.
# Clock ports take their activity from the clock.
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } elseif {[get_property $pin direction] ni {power ground internal}} {
    incr missing
  }
}
foreach port [get_ports *] {
  set key [get_full_name $port]
  if {[get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}
puts "activity: $annotated pins and ports annotated, $missing without an entry"
if {$missing > 0} {
  puts "FAULT activity: $missing pins have no activity from the workload run"
  exit 1
}

# =============================================================================
# Power
# =============================================================================

report_power -digits 4

# Totals in watts: internal, switching, leakage, total
set totals [sta::design_power [sta::cmd_scene]]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_total 0.0
foreach cell $macros {
  set macro_total [expr {$macro_total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
}

set channel [open $::env(RESULT) w]
puts $channel [format "%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $corner \
  {*}[lmap value [lrange $totals 0 3] { expr {$value * 1e3} }] [expr {$macro_total * 1e3}]]
close $channel
puts [format "power %s: %.2f mW, SRAMs %.2f mW" $corner [expr {[lindex $totals 3] * 1e3}] [expr {$macro_total * 1e3}]]
