# -----------------------------------------------------------------------------
# clock_sram_late.sdc    u_exp1_bank1 clocked two nanoseconds late
# -----------------------------------------------------------------------------

# The wire into the SRAM clock pin is annotated with 2 ns, far more than
# the lead of the macro clock over its bank output registers in any release
# (0.73 ns at most, in 1.3).
set sram_clock  [get_pins u_exp_buffer.u_exp1_bank1.u_macro/A_CLK]
set tree_driver [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
set_assigned_delay -net -from $tree_driver -to $sram_clock 2.0
