# -----------------------------------------------------------------------------
# compact.mk    layout flow settings of release 2.0, compact outline
# -----------------------------------------------------------------------------

include flow/g140.mk

# =============================================================================
# Floorplan
# =============================================================================

# Release 1.4's RTL, constraints and methods in a die of at most 2.24 mm2.
# The ring stays 10.08 um at the sides and 11.34 um south and north, and the
# core is whole sites (0.48 um) and rows (3.78 um). The floorplans tried are
# selected by COMPACT_FLOORPLAN and recorded in runs/c1_floorplan.rst.
COMPACT_FLOORPLAN ?= B

export MACRO_PLACEMENT_TCL = flow/compact_macros.tcl

# The top bank meets the north core edge. The two pairs of a column stand
# back to back 4 um apart, a keep-out between the two macros' outlines.
export MACRO_TOP_GAP  = 0
export MACRO_BACK_GAP = 4

# A: 1.4's arrangement at 1.50:1, 3,780 sites by 317 rows (2,239,888 um2)
ifeq ($(COMPACT_FLOORPLAN),A)
export DIE_AREA  = 0 0 1834.56 1220.94
export CORE_AREA = 10.08 11.34 1824.48 1209.60
endif

# B: the same columns at 1.56:1, 3,852 sites by 311 rows (2,239,710 um2),
# which gives the centre region the width that the 1.4 cut took from it
ifeq ($(COMPACT_FLOORPLAN),B)
export DIE_AREA  = 0 0 1869.12 1198.26
export CORE_AREA = 10.08 11.34 1859.04 1186.92
endif

# C: A's outline with the keep-out towards the centre halved, which widens
# the centre by 19.2 um. The SRAM is 784.48 um wide, so 10.40 um puts the
# west column's keep-out edge, where the mouth block starts, on the site grid.
ifeq ($(COMPACT_FLOORPLAN),C)
export DIE_AREA        = 0 0 1834.56 1220.94
export CORE_AREA       = 10.08 11.34 1824.48 1209.60
export MACRO_HALO_CORE = 10.40
endif

# Highest cell density in a bank channel during global placement, in percent
COMPACT_CHANNEL_DENSITY ?= 40
export BANK_CHANNEL_DENSITY = $(COMPACT_CHANNEL_DENSITY)

# =============================================================================
# Placement
# =============================================================================

# 1.4's cells in about 0.88 mm2 of free core
export PLACE_DENSITY = 0.66

# =============================================================================
# Spare cells
# =============================================================================

# 1.4's per-register reach, with the slack table of 2.0's own trial layout
export G140_SPARE_SLACK = flow/compact_spare_slack.txt

FLOW_PLACE_SCRIPTS += flow/compact_spare_slack.txt

# =============================================================================
# Routing
# =============================================================================

# After routing, a bank whose SRAM clock leads its output registers by less
# than this, in ns at the slow corner with the derates on the extracted
# wires, has its SRAM clock fed from higher up; then 1.4's port trims and
# hold repair
export POST_DETAIL_ROUTE_TCL = flow/compact_route_done.tcl
export COMPACT_SRAM_LEAD_AIM = 0.40

FLOW_ROUTE_SCRIPTS += flow/compact_route_done.tcl
