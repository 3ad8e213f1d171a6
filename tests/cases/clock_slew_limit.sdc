# -----------------------------------------------------------------------------
# clock_slew_limit.sdc    clock path slew limit of 50 ps
# -----------------------------------------------------------------------------

# No tree buffer of the kit drives its nets this fast, so pins of both trees
# must come out over the limit at every corner.
set_max_transition -clock_path 0.05 [get_clocks {clk hclk}]
