# -----------------------------------------------------------------------------
# decision_layout_limits.tcl    floorplan bounds of release 2.3
# -----------------------------------------------------------------------------

# Release 2.0's outline and floorplan hold 2.3's RTL, which has 44 registers
# fewer than 2.2 and about 8,500 um2 less of placed cells. The bounds are
# 2.0's where the cells do not move them, and set around run J3 where they
# do (runs/j1_decision.rst). They catch a placement that moves from J3's and
# are no target: the specification's 53 %, with each region at most 60 %,
# is missed.

# =============================================================================
# Utilization
# =============================================================================

# 2.3's 562,711 um2 of placed cells over 2.0's 889,618 um2 of free core,
# within 1 % either way
set start_utilization  63.0
set start_tolerance     1.0

# Each region at placement. J3 placed the centre at 70.7 % and the south band
# at 67.7 %, and its detailed route ended with no violation. The channels
# stay at 2.0's cap.
set region_limits {
  "south band"  68.0
  centre        71.0
  channel       50.0
}

# =============================================================================
# SRAM columns
# =============================================================================

# 2.0's macro places: the lowest SRAM at 257.0 um over the core edge
set band_least    250

# Facing banks of a buffer, around 2.0's channel of 73.26 um
set channel_span  {60 80}
