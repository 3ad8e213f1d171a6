# -----------------------------------------------------------------------------
# csi2_pec_lpb.toml    sign-off configuration of release 1.3.1
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_lpb_modes.toml"]
design   = "build/lp/src/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# The RTL of release 1.3, all three patches, synthesized as before, is both
# the flow's netlist and the reference of equiv
[files]
synth = "build/csi2_pec_lpb/synth/csi2_pec.v"
def   = "build/csi2_pec_lpb/6_final.def"
gds   = "build/csi2_pec_lpb/6_final.gds"

# =============================================================================
# Transitions
# =============================================================================

# Every pin within 1.0 ns at every corner, as 1.3.1's own constraints ask
[timing]
max_slew_ns = 1.0

# =============================================================================
# Frozen layout
# =============================================================================

# A layout revision of release 1.3: cells and wires are new, and what the
# chip sees of the block stays.
[frozen]
start  = "build/csi2_pec_lp/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3.1 is placed and routed afresh, with release 1.3's outline, pins and pin order"

# =============================================================================
# Goals
# =============================================================================

# Release 1.3's power goal, on release 1.2's workload
[[goal]]
figure = "power_mw"
max    = 62.0

[[goal]]
figure = "workload_ns"
min    = 485766.758
max    = 485766.758

# Every register on a port path within 0.10 ns of its clock's mean arrival
[[goal]]
figure = "port_skew_ns"
max    = 0.10
