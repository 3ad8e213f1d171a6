# -----------------------------------------------------------------------------
# csi2_pec_140_shift.sdc    scan shift constraints of release 1.4
# -----------------------------------------------------------------------------

# Core period of the 140 MHz grade, which bounds the asynchronous reset and
# the crossings here as in the functional mode
set core_period 7.143

# =============================================================================
# Clocks
# =============================================================================

# The tester shifts both domains at 25 MHz
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.50 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Mode
# =============================================================================

# Shift: scan enable and test mode held high, resets follow rst_n directly
set ::scan_ports_timed 1
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Drivers and loads
# =============================================================================

set clk_inputs   [get_ports {cap_data[*] cap_valid[*] fill_exp_data[*] fill_exp_valid fill_exp_last
                             fill_stim_data[*] fill_stim_valid fill_stim_last}]
set clk_outputs  [get_ports {tx_data[*] tx_valid[*] fill_exp_ready fill_stim_ready}]
set hclk_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# The tester drives and loads every port alike in shift
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $clk_inputs $hclk_inputs $test_inputs [get_ports rst_n]]
set_load 0.010 [concat $clk_outputs $hclk_outputs $test_outputs]

# The bound of the functional mode holds in shift too
set_max_transition 1.0 [current_design]

# The SRAM views give the A_DOUT load limit as 6.4e-14 in picofarads, a unit
# slip that no cell can meet. The limit meant is 64 fF.
set_max_capacitance 0.064 [get_pins {*u_macro/A_DOUT[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# =============================================================================
# clk ports
# =============================================================================

set_input_delay  {*}$core -max 10.0 $clk_inputs
set_input_delay  {*}$core -min 0.0  $clk_inputs
set_output_delay {*}$core -max 10.0 $clk_outputs
set_output_delay {*}$core -min 0.0  $clk_outputs

# rst_n is asynchronous and enters only the reset synchronizer (and its test
# bypass), so it is bounded to one core period and has no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# =============================================================================
# hclk ports
# =============================================================================

set_input_delay  {*}$fabric -max 10.0 $hclk_inputs
set_input_delay  {*}$fabric -min 0.0  $hclk_inputs
set_output_delay {*}$fabric -max 10.0 $hclk_outputs
set_output_delay {*}$fabric -min 0.0  $hclk_outputs

# =============================================================================
# Test ports
# =============================================================================

# The scan chain ports are timed by the scan port constraints, read after
# this file. Both test inputs are held high, and get the tester's budget
# against each shift clock, as they reach both domains.
set static_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core   -max 10.0 $static_inputs
set_input_delay {*}$core   -min 0.0  $static_inputs
set_input_delay {*}$fabric -max 10.0 -add_delay $static_inputs
set_input_delay {*}$fabric -min 0.0  -add_delay $static_inputs

# =============================================================================
# Crossings between clk and hclk
# =============================================================================

# clk and hclk stay asynchronous in shift, so the crossings keep their
# functional bound of one core period and no hold check.
source constraints/csi2_pec_140_crossings.sdc
