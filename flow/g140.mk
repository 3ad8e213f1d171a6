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

# The feed is the nearest net of the ungated tree that gives the lead; the
# nets near an SRAM's clock pin are leaves and a level above them, so the
# search takes in the nets up to the root.
export POST_CTS_TCL        = flow/g140_clock_repair.tcl
export G140_SRAM_FEED_NETS = 400

FLOW_CTS_SCRIPTS += flow/g140_clock_repair.tcl
