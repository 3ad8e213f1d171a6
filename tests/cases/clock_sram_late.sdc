# -----------------------------------------------------------------------------
# clock_sram_late.sdc    u_exp1_bank1 clocked half a nanosecond late
# -----------------------------------------------------------------------------

# The wire into the SRAM clock pin is annotated with 0.5 ns, far more than
# the one buffer by which the macro clock leads its bank output registers.
set sram_clock  [get_pins u_exp_buffer.u_exp1_bank1.u_macro/A_CLK]
set tree_driver [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
set_assigned_delay -net -from $tree_driver -to $sram_clock 0.5
