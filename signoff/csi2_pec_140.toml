# -----------------------------------------------------------------------------
# csi2_pec_140.toml    sign-off configuration of release 1.4
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec_140.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_140_modes.toml"]
design   = "build/g140/src/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# Release 1.3's patched RTL and bench with clk at 7.143 ns. Its netlist,
# synthesized at that period, is both the flow's netlist and the reference
# of equiv.
[files]
synth = "build/csi2_pec_140/synth/csi2_pec.v"
def   = "build/csi2_pec_140/6_final.def"
gds   = "build/csi2_pec_140/6_final.gds"

# =============================================================================
# Transitions
# =============================================================================

# Every pin within 1.0 ns at every corner, as 1.4's own constraints ask
[timing]
max_slew_ns = 1.0

# =============================================================================
# Frozen layout
# =============================================================================

# A faster grade of the same block: cells and wires are new, and what the
# chip sees of the block stays.
[frozen]
start  = "build/csi2_pec_lpb/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a drop-in 140 MHz grade of release 1.3.1, placed and routed afresh with its outline, pins and pin order"

# =============================================================================
# Goals
# =============================================================================

# 1.3.1's 62.35 mW at 120 MHz is about 72.7 mW at 140 MHz
[[goal]]
figure = "power_mw"
max    = 75.0

# Release 1.2's workload at the 1.4 bench period, fixed from the first
# sign-off run of 1.4 with the bench at 7.1429 ns (run G2)
[[goal]]
figure = "workload_ns"
min    = 416677.898
max    = 416677.898

# Every register on a port path within 0.10 ns of its clock's mean arrival
[[goal]]
figure = "port_skew_ns"
max    = 0.10
