# -----------------------------------------------------------------------------
# time_flat_sdc.tcl    flat constraint files checked and timed
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set sources $::env(SDC_FILES)

# =============================================================================
# Self-contained
# =============================================================================

# A flat file must run in an interpreter that knows only constraint commands
# and object queries and holds no variables, so that no source, procedure,
# loop or helper can stand behind it.
set allowed {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_timing_derate
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive
  set_input_transition set_load set_fanout_load set_max_capacitance set_max_transition
  set_max_fanout set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_ideal_network set_ideal_latency
  set_ideal_transition set_max_time_borrow set_min_pulse_width set_data_check
  set_clock_gating_check set_operating_conditions set_wire_load_model group_path
  current_design get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
  all_clocks all_inputs all_outputs all_registers concat
}

set used [dict create]
proc stub {name args} {
  dict incr ::used $name
  return $name
}

foreach file $sources {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set bare [interp create]
  foreach command [$bare eval {info commands}] {
    $bare hide $command
  }
  foreach command $allowed {
    $bare alias $command stub $command
  }
  if {[catch {$bare eval $text} message]} {
    puts "FAULT self-contained: $file does not run on constraint commands alone: $message"
    exit 1
  }
  interp delete $bare

  if {[regexp -line {^\s*source\s} $text] || [string first /opt/ $text] >= 0} {
    puts "FAULT self-contained: $file names a file outside the hand-off set"
    exit 1
  }
}
puts "self-contained: [join $sources {, }] ([join [lsort [dict keys $used]] {, }])"

# =============================================================================
# Design
# =============================================================================

# The physical netlist connects the cells' supply pins, which the cell
# Liberty does not list
suppress_message STA 201

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# =============================================================================
# Constraints and timing
# =============================================================================

foreach file $sources {
  read_sdc $file
}

source [file join [file dirname [info script]] sdc_timing.tcl]
