# -----------------------------------------------------------------------------
# lp.mk    layout flow settings of release 1.3
# -----------------------------------------------------------------------------

include flow/config.mk

# =============================================================================
# Clock tree
# =============================================================================

# The tree is built by gating domain. Each gate moves to the centroid of its
# sinks before the tree, and the SRAM clocks join the ungated tree above their
# bank gates after it. Leaves take at most seven sinks, and a net above them
# that the builder fills to eight gives a load to a sibling, so one load stays
# free everywhere for a later metal-only change. No gate is copied, so that
# each bank keeps exactly one. The slew aim is half as high again as the
# builder's own, which fills the leaves of large groups with fewer and
# smaller buffers and keeps the register clock pins within sign-off's bar.
export PRE_CTS_TCL  = flow/lp_clock_tree.tcl
export POST_CTS_TCL = flow/lp_clock_repair.tcl
export CTS_ARGS     = -sink_clustering_size 7 -no_gate_clones -load_ratio 0.9

# Slowest edge at an SRAM clock pin, in ns at the slow corner, against
# sign-off's 150 ps at the typical one, and the least lead of an SRAM clock
# over its output registers on the placement's parasitics, in ns. Sign-off
# then takes the late SRAM clock against the early registers with 5 % OCV,
# which 1.2 passed with 47 ps where the flow's estimate gave about 200.
export LP_SRAM_CLOCK_SLEW = 0.12
export LP_SRAM_CLOCK_LEAD = 0.2

FLOW_CTS_SCRIPTS := flow/lp_clock_tree.tcl flow/lp_clock_repair.tcl

# =============================================================================
# Spare cells
# =============================================================================

# Spare clusters as in the 1.2 base, placed once the cells are legal and
# before the tree, with the reach of each kind from 1.3's own slack table.
# Clusters of the nand2 kind's clk reach, cells up to 20 um from their site,
# and the drive-1 kinds counted but not placed for on clk. Spare flops join
# a gate that the workload keeps closed where one is within reach.
export POST_DETAIL_PLACE_TCL = flow/lp_detail_place.tcl
export LP_SPARE_REACH        = $(WORK)/reach.txt
export LP_SPARE_CLUSTERS     = $(WORK)/clusters.tsv
export LP_SPARE_SPREAD       = 20
export LP_SPARE_CLUSTER_KIND = nand2
export LP_SPARE_SHORT_KINDS  = xor2 o21ai
export LP_CLOSED_GATES       = flow/lp_closed_gates.txt

FLOW_PLACE_SCRIPTS := flow/lp_detail_place.tcl flow/lp_spare_place.tcl scripts/spare_cells.tcl \
                      scripts/layout_regions.tcl $(LP_CLOSED_GATES) $(LP_SPARE_REACH)

# =============================================================================
# Routing
# =============================================================================

# Wire capacitance of the signal layers from global routing on, raised to
# sign-off's extraction of the first 1.3 layouts, and a setup margin for the
# repair after global routing
export PRE_GLOBAL_ROUTE_TCL = flow/lp_global_route.tcl
export LP_WIRE_CAP_SCALE    = 1.2
export SETUP_SLACK_MARGIN   = 0.3

FLOW_GRT_SCRIPTS := flow/lp_global_route.tcl
