# -----------------------------------------------------------------------------
# g140.mk    layout flow settings of release 1.4, 140 MHz
# -----------------------------------------------------------------------------

include flow/lpb.mk

# =============================================================================
# Constraints
# =============================================================================

# The 140 MHz constraints from synthesis on, with the crossings by pin
export SDC_FILE          = constraints/csi2_pec_140.sdc
FLOW_SDC_INCLUDES       := constraints/csi2_pec_140_crossings.sdc

FLOW_PLACE_SCRIPTS += constraints/csi2_pec_140.sdc $(FLOW_SDC_INCLUDES)
FLOW_CTS_SCRIPTS   += $(FLOW_SDC_INCLUDES)

# =============================================================================
# Placement
# =============================================================================

# 1.3.1's density of 0.58 put the centre at 60.0 % here, where the
# specification's floorplan holds it below 60 %. At 0.57 the centre is
# 59.6 % and the whole core 54.0 % (run G4).
export PLACE_DENSITY = 0.57

# =============================================================================
# Spare cells
# =============================================================================

include flow/g140_spare.mk

# Each clock's budget is held to 1.3.1's (0.44 ns on clk, 3.45 ns on hclk,
# at the bins below them), so that the clusters stand as far apart as in
# 1.3.1 and the free load keeps its reach. Uncapped, most registers reach
# 800 um and more at 140 MHz and 34 clusters stood where 1.3.1 had 71.
export G140_SPARE_BUDGET_CAPS = clk 0.40 hclk 3.40

# =============================================================================
# Synthesis
# =============================================================================

# At the default effort synthesis estimated the CRC-16 loop of the builder
# 0.06 ns short of 7.143 ns and advised the higher effort
export SYNTH_EFFORT = high

# =============================================================================
# Clock tree
# =============================================================================

# The SRAM clocks lead their bank output registers by about 0.5 ns, taken
# from an earlier net of the ungated tree, since the read path needs the
# SRAM's 6.77 ns clock-to-DOUT and the register's setup within 7.143 ns.
# The lead is judged on the placement's estimate midway between the
# corners, which read 1.3.1's lead 26 ps above sign-off's slow corner. The
# net that clocks the bank's output gate gave 0.43 to 0.49 ns here, and the
# nets with room above it stand hundreds of um away.
export LP_SRAM_CLOCK_LEAD = 0.42

# Port registers of each south-edge bus join a group buffer on each clock
# net they share before the tree, which then builds each group as a
# subtree at one depth. They are not moved or trimmed after the tree or
# after routing, and hold is repaired on the routed wires as in 1.3.1.
export PRE_CTS_TCL           = flow/g140_clock_tree.tcl
export G140_PORT_GROUP_CELL  = sg13g2_buf_8
export G140_PORT_GROUP_BUSES = capture transmit fill fabric
export G140_PORT_TRIM_ROUNDS  = 0
export G140_ROUTE_TRIM_ROUNDS = 0
export G140_PORT_EARLY_CELLS  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# After the tree, each group's mean arrival is brought within the aim, in ns,
# of the mean of every port register of its clock by a delay buffer of one
# of these sizes ahead of the group's buffer, or by feeding a late group
# from the net above. Where a port register outside the groups (a scan
# chain's end in a gated subtree, say) stands later than the margin after
# that mean, the groups aim at its arrival less the margin instead.
export G140_PORT_GROUP_AIM    = 0.03
export G140_PORT_LATE_MARGIN  = 0.07
export G140_PORT_GROUP_DELAYS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export POST_DETAIL_ROUTE_TCL = flow/g140_route_done.tcl

FLOW_CTS_SCRIPTS   += flow/g140_clock_tree.tcl flow/g140_clock_common.tcl
FLOW_ROUTE_SCRIPTS += flow/g140_route_done.tcl flow/g140_clock_common.tcl

# The feed is the nearest net of the ungated tree that gives the lead; the
# nets near an SRAM's clock pin are leaves and a level above them, so the
# search takes in the nets up to the root.
export POST_CTS_TCL        = flow/g140_clock_repair.tcl
export G140_SRAM_FEED_NETS = 400

FLOW_CTS_SCRIPTS += flow/g140_clock_repair.tcl
