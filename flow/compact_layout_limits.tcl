# -----------------------------------------------------------------------------
# compact_layout_limits.tcl    floorplan limits of release 2.0
# -----------------------------------------------------------------------------

# Set from the floorplan trials of release 2.0 (runs/c1_floorplan.rst). They
# depart on purpose from the specification's 53 % starting utilization and
# from the outline of release 1.0.

# =============================================================================
# Utilization
# =============================================================================

# 1.4's 540,700 um2 of placed cells over the 889,600 um2 of free core that
# the 2.24 mm2 outline leaves, within 1 % either way
set start_utilization  61.0
set start_tolerance     1.0

# Each region at placement. The trials placed the centre at 67.9 to 69.5 %
# and the south band at 63.0 to 65.2 % with no global route cell over its
# capacity in either. The channels hold the bank logic and the SRAM pin
# escapes, and the trials placed them at 39.6 to 48.4 % under a 40 or 50 %
# cap. Their overflow at the lower stimulus channel's pin rows came at 39.6
# as at 48.4 %, so it follows the rows' place on the route grid rather than
# the channel's fill, and the cap of 1.0 stands as the limit.
set region_limits {
  "south band"  66.0
  centre        70.0
  channel       50.0
}

# =============================================================================
# SRAM columns
# =============================================================================

# Least height of the lowest SRAM over the core edge. Floorplan B places it
# at 257.0 um, over a south band of 247.0 um under its keep-out, which holds
# the lane layer at 64.6 %.
set band_least    250

# Facing banks of a buffer, around the channel of 73.26 um that the DOUT and
# DIN escapes and the two rows of bank output registers take, as in 1.4
set channel_span  {60 80}
