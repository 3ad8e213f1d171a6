# -----------------------------------------------------------------------------
# power_probe.tcl    workload power of a flow stage on estimated wires
# -----------------------------------------------------------------------------

foreach name {ODB LIB_FILES SDC_FILES LAYER_RC ESTIMATE ACTIVITY} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 1411 "power probe: $name is not set"
  }
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(LAYER_RC)
estimate_parasitics -$::env(ESTIMATE)

# =============================================================================
# Activity
# =============================================================================

set channel [open $::env(ACTIVITY)]
set text [read $channel]
close $channel
set activity [dict create]
foreach {line name density duty} [regexp -all -inline -line {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $text] {
  dict set activity [string map {\\ {}} $name] [list $density $duty]
}

# Activity of a sign-off run of the same RTL and workload, matched by name as
# that run wrote it. Cells that the layout named anew take the activity that
# the timer propagates to them.
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set key [get_full_name $port]
  if {[get_property $port direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} continue
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
if {$annotated == 0} {
  utl::error FLW 1412 "power probe: no pin matches the activity of $::env(ACTIVITY)"
}

report_power -digits 4
set totals [sta::design_power [sta::cmd_scene]]
puts [format "power: %.3f mW in all, %d pins annotated" [expr {1000 * [lindex $totals 3]}] $annotated]
