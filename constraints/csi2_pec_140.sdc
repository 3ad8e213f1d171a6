# -----------------------------------------------------------------------------
# csi2_pec_140.sdc    functional constraints of release 1.4
# -----------------------------------------------------------------------------

# Core period of the 140 MHz grade. Every one-period bound below is taken
# from it.
set core_period 7.143

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period 16.667       [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.50 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Mode
# =============================================================================

# Functional: scan enable and test mode held low. The layout flow reads this
# file with FLOW_TEST_PORTS_FREE set and leaves both free instead, so that the
# shift paths get hold repair with the rest.
set ::scan_ports_timed [info exists ::env(FLOW_TEST_PORTS_FREE)]
if {!$::scan_ports_timed} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# =============================================================================
# Drivers, loads and transitions
# =============================================================================

set south_inputs  [get_ports {cap_data[*] cap_valid[*] fill_exp_data[*] fill_exp_valid fill_exp_last
                              fill_stim_data[*] fill_stim_valid fill_stim_last}]
set south_outputs [get_ports {tx_data[*] tx_valid[*] fill_exp_ready fill_stim_ready}]
set north_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set north_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set test_inputs   [get_ports {rst_n scan_en test_mode scan_in[*]}]
set test_outputs  [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $south_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $north_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $test_inputs

set_load 0.010 $south_outputs
set_load 0.020 $north_outputs
set_load 0.010 $test_outputs

# Every pin switches within 1.0 ns, well inside the Liberty limit of 2.507 ns
set_max_transition 1.0 [current_design]

# The SRAM views give the A_DOUT load limit as 6.4e-14 in picofarads, a unit
# slip that no cell can meet. The limit meant is 64 fF.
set_max_capacitance 0.064 [get_pins {*u_macro/A_DOUT[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# =============================================================================
# clk: capture and transmit buses
# =============================================================================

set capture_bus [get_ports {cap_data[*] cap_valid[*]}]
set_input_delay {*}$core -max 3.3 $capture_bus
set_input_delay {*}$core -min 0.0 $capture_bus

set transmit_bus [get_ports {tx_data[*] tx_valid[*]}]
set_output_delay {*}$core -max 3.3 $transmit_bus
set_output_delay {*}$core -min 0.0 $transmit_bus

# =============================================================================
# clk: fill streams
# =============================================================================

set fill_in [get_ports {fill_exp_data[*] fill_exp_valid fill_exp_last
                        fill_stim_data[*] fill_stim_valid fill_stim_last}]
set_input_delay {*}$core -max 3.8 $fill_in
set_input_delay {*}$core -min 0.0 $fill_in

set fill_out [get_ports {fill_exp_ready fill_stim_ready}]
set_output_delay {*}$core -max 3.8 $fill_out
set_output_delay {*}$core -min 0.0 $fill_out

# =============================================================================
# clk: core reset
# =============================================================================

# rst_n is asynchronous and enters only the reset synchronizer (and its test
# bypass), so it is bounded to one core period and has no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# =============================================================================
# hclk: AHB-Lite
# =============================================================================

# hresetn is released synchronously to hclk, so it is timed with the bus inputs
set_input_delay {*}$fabric -max 8.3 $north_inputs
set_input_delay {*}$fabric -min 0.0 $north_inputs

set_output_delay {*}$fabric -max 9.2 $north_outputs
set_output_delay {*}$fabric -min 0.0 $north_outputs

# =============================================================================
# Test ports
# =============================================================================

if {$::scan_ports_timed} {
  # Static test inputs in the flow: one core period, no hold check
  set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
} else {
  # With scan_en low the chain ports carry no data, so they are bounded to
  # one core period with no hold check, as asynchronous ports are.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# =============================================================================
# Crossings between clk and hclk
# =============================================================================

source constraints/csi2_pec_140_crossings.sdc
