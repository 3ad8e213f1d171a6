# -----------------------------------------------------------------------------
# receive_layout_limits.tcl    floorplan bounds of release 2.2
# -----------------------------------------------------------------------------

# Release 2.0's outline and floorplan hold 2.2's repaired RTL, whose 62 more
# registers than 2.1 and their logic add about 11,300 um2 of placed cells.
# The bounds are 2.0's where the cells do not move them, and set around run
# H2 where they do (runs/h1_receive.rst). They catch a placement that moves
# from H2's and are no target: the specification's 53 %, with each region at
# most 60 %, is missed.

# =============================================================================
# Utilization
# =============================================================================

# 2.2's 571,226 um2 of placed cells over 2.0's 889,618 um2 of free core,
# within 1 % either way
set start_utilization  64.0
set start_tolerance     1.0

# Each region at placement. H2 placed the centre at 71.8 % and the south band
# at 68.7 %, and its global route ended with no cell over its capacity and
# its detailed route with no violation. The channels stay at 2.0's cap.
set region_limits {
  "south band"  69.0
  centre        72.0
  channel       50.0
}

# =============================================================================
# SRAM columns
# =============================================================================

# 2.0's macro places: the lowest SRAM at 257.0 um over the core edge
set band_least    250

# Facing banks of a buffer, around 2.0's channel of 73.26 um
set channel_span  {60 80}
