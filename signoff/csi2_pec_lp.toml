# -----------------------------------------------------------------------------
# csi2_pec_lp.toml    sign-off configuration of release 1.3
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_modes.toml"]
design   = "build/lp/src/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# The RTL with all three patches, synthesized as the releases before it were,
# is both the flow's netlist and the reference of equiv
[files]
synth = "build/csi2_pec_lp/synth/csi2_pec.v"
def   = "build/csi2_pec_lp/6_final.def"
gds   = "build/csi2_pec_lp/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# A new full-mask implementation of release 1.2's function: the cells and
# wires are new, and what the chip sees of the block stays. Release 1.2 and
# its base are changes on release 1.0's routed database, so its outline,
# pins and pin order are 1.0's (their PINS sections and DIEAREA are equal),
# and the check starts from 1.0's DEF, which make signoff still builds.
[frozen]
start  = "build/csi2_pec/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is placed and routed afresh, with release 1.2's outline, pins and pin order, which are release 1.0's"

# =============================================================================
# Goals of the power recovery
# =============================================================================

# At least 3.5 mW below release 1.2's 65.5 mW
[[goal]]
figure = "power_mw"
max    = 62.0

# Release 1.2's workload, from a clean make signoff, so that both powers come
# from the same activity
[[goal]]
figure = "workload_ns"
min    = 485766.758
max    = 485766.758
