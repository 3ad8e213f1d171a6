# -----------------------------------------------------------------------------
# lpb.mk    layout flow settings of release 1.3.1
# -----------------------------------------------------------------------------

include flow/lp.mk

# =============================================================================
# Constraints and wire figures
# =============================================================================

# Release 1.3's constraints with a 1.0 ns bound on every transition, so that
# repair holds the data nets to it from placement on
export SDC_FILE = constraints/csi2_pec_lpb.sdc

# Resistance and capacitance of each routing layer fitted to sign-off's slow
# extraction of the 1.3 layout, in place of the platform's figures, from the
# first stage on. The platform's figures put 2.5 ohm/um on Metal2 where the
# extraction has 0.44, and 0.09 fF/um on Metal5 where it has 0.15, so the
# tree was built for wires that switch faster than they do.
export LAYER_PARASITICS_FILE = flow/lpb_layer_rc.tcl

FLOW_PLACE_SCRIPTS += $(LAYER_PARASITICS_FILE) constraints/csi2_pec_lpb.sdc

# =============================================================================
# Clock tree
# =============================================================================

# After the tree: a root buffer beside each clock pin, SRAM clock feeds
# whose nets keep their edges, one free load on every net, and every net
# driven to the edge aim on global routes with that load taken. The free load is the spare
# leaf buffer's input at the spare flop's clk reach from the reach table.
# A feed from a net farther than the repeater span, in um, goes through a
# repeater beside that net.
export POST_CTS_TCL            = flow/lpb_clock_repair.tcl
export CTS_ARGS                = -sink_clustering_size 7 -no_gate_clones -load_ratio 1.1
export LPB_CLOCK_EDGE_AIM      = 0.22
export LPB_FREE_LOAD_CELL      = sg13g2_buf_4
export LPB_SRAM_REPEATER_SPAN  = 100
export LPB_ROUTING_LAYERS      = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# The SRAM clock lead is judged on arrivals midway between the two corners.
# 1.3's 0.2 ns there came out as 7 ps at the fast corner with the derate, so
# 1.3.1 asks 0.25 ns for its 40 ps, with edges that are now sharp.
export LP_SRAM_CLOCK_LEAD = 0.25

# Largest offset of a port register's clock from the mean of its clock's port
# registers, in ns at the slow corner on the placement's estimates, against
# the goal of 0.10 ns at every corner on the final layout
export LPB_PORT_SKEW_AIM = 0.05

FLOW_CTS_SCRIPTS := flow/lp_clock_tree.tcl flow/lpb_clock_repair.tcl flow/lpb_clock_common.tcl $(LAYER_PARASITICS_FILE)

# =============================================================================
# Routing
# =============================================================================

# The fitted figures stand from global routing on, with no further scale
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl

FLOW_GRT_SCRIPTS := $(LAYER_PARASITICS_FILE)
