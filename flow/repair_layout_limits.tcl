# -----------------------------------------------------------------------------
# repair_layout_limits.tcl    floorplan limits of release 2.1
# -----------------------------------------------------------------------------

# Release 2.0's outline and floorplan hold 2.1's repaired RTL, whose 252 more
# registers and their logic add about 19,000 um2 of placed cells. The limits
# are 2.0's where the cells do not move them, and set from run D4 where they
# do (runs/d1_repair.rst).

# =============================================================================
# Utilization
# =============================================================================

# 2.1's 559,900 um2 of placed cells over 2.0's 889,600 um2 of free core,
# within 1 % either way
set start_utilization  63.0
set start_tolerance     1.0

# Each region at placement. D4 placed the centre at 70.2 % and the south band
# at 67.2 %, and its global route ended with no cell over its capacity and
# its detailed route with no violation. The channels stay at 2.0's cap.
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
