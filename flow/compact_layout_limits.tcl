# -----------------------------------------------------------------------------
# compact_layout_limits.tcl    floorplan limits of release 2.0
# -----------------------------------------------------------------------------

# Provisional values, to be set from the floorplan trials of release 2.0.
# They depart on purpose from the specification's 53 % starting utilization
# and from the outline of release 1.0.

# =============================================================================
# Utilization
# =============================================================================

# 1.4's cells and keep-outs in a die of 2.24 mm2 come to about 61 to 63 %
set start_utilization  62.0
set start_tolerance     2.0

# The channels keep the 50 % density cap of global placement, so the centre
# and the south band take the cut in width and height, 66 % or more on average
set region_limits {
  "south band"  66.0
  centre        68.0
  channel       50.0
}

# =============================================================================
# SRAM columns
# =============================================================================

# Least height of the lowest SRAM over the core edge. The 2.24 mm2 example
# outline leaves a south band of about 243 um, which puts it near 253 um.
set band_least    250

# The channel of 1.4 (73.26 um), for the DOUT and DIN escapes and the bank
# output registers
set channel_span  {60 80}
