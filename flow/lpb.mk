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
# 1.3's 0.2 ns there came out as 7 ps at the fast corner with the derate.
# With sharp edges 0.25 ns gave 92 ps at the fast corner (run N4), and
# 0.18 ns gave 6 ps (run N5), so 1.3.1 asks 0.25 ns for its 40 ps.
export LP_SRAM_CLOCK_LEAD = 0.25

# Largest offset of a port register's clock from the mean of its clock's port
# registers, in ns at the slow corner on the placement's estimates, against
# the goal of 0.10 ns at every corner on the final layout
export LPB_PORT_SKEW_AIM = 0.05

# Port registers are moved between leaves, and no delay cell is added: on
# the global routes' estimates the trim buffers of run N1 cost 0.5 mW and
# left 0.19 ns of port skew at sign-off, where the estimate read 0.10.
export LPB_PORT_DELAY_CELLS = 0

FLOW_CTS_SCRIPTS := flow/lp_clock_tree.tcl flow/lpb_clock_repair.tcl flow/lpb_clock_common.tcl $(LAYER_PARASITICS_FILE)

# =============================================================================
# Routing
# =============================================================================

# The fitted figures stand from global routing on, with no further scale.
# The setup margin of 1.3 covered its single capacitance factor. With the
# fitted figures run N1 closed at +0.93 ns at sign-off, and rebuffering drew
# 1.1 mW in inverters, so no margin is kept.
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export SETUP_SLACK_MARGIN   = 0.0

# Run N2 closed setup at +0.9 ns at sign-off, with 442 more inverters than
# 1.3 from rebuffering on the fitted wires, which switched 1.1 mW more. The
# spare slack of every path buys smaller cells after the repair at global
# routing, in percent of the paths with slack.
export POST_GLOBAL_ROUTE_TCL = flow/lpb_global_route_done.tcl
export LPB_RECOVER_POWER     = 100

FLOW_GRT_SCRIPTS := $(LAYER_PARASITICS_FILE) flow/lpb_global_route_done.tcl

# After detailed routing, the port registers are trimmed on wires extracted
# as sign-off extracts them: the kit's rules, its cut resistances in ohm and
# its capacitance factors at the slow and fast corners (sign-off's
# parasitics script and the unit lines of its SPEF files). Hold is repaired
# after the trim with a margin of 0.02 ns, since these wires are those that
# sign-off reads; the flow's 0.1 ns there took 1,134 hold buffers.
export POST_DETAIL_ROUTE_TCL = flow/lpb_route_done.tcl
export LPB_RCX_RULES         = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export LPB_RCX_CUTS          = Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export LPB_RCX_SLOW_SCALE    = 1.12
export LPB_RCX_FAST_SCALE    = 0.88
export LPB_HOLD_MARGIN       = 0.02

FLOW_ROUTE_SCRIPTS := flow/lpb_route_done.tcl flow/lpb_clock_common.tcl
