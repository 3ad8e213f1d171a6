# -----------------------------------------------------------------------------
# layout_limits.tcl    floorplan limits of releases 1.0 to 1.4
# -----------------------------------------------------------------------------

# =============================================================================
# Utilization
# =============================================================================

# The specification's starting utilization, within 1 % either way
set start_utilization  53.0
set start_tolerance     1.0

# Each region at placement, in percent of its free area
set region_limits {
  "south band"  60.0
  centre        60.0
  channel       60.0
}

# =============================================================================
# SRAM columns
# =============================================================================

# Least height of the lowest SRAM over the core edge. The floorplan places it
# at 298.6 um, over a south band of 288.6 um under its keep-out.
set band_least    285

# Facing banks of a buffer, around the floorplan's channel of 73.26 um
set channel_span  {60 80}
