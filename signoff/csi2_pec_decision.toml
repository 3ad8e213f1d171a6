# -----------------------------------------------------------------------------
# csi2_pec_decision.toml    sign-off configuration of release 2.3
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec_140.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_140_modes.toml"]
design   = "build/decision/graded/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# Release 2.2's sources with the 2.3 RTL and bench patches, clk at 7.143 ns,
# laid out afresh in 2.0's outline. The netlist synthesized at that period is
# both the flow's netlist and the reference of equiv.
[files]
synth = "build/csi2_pec_decision/synth/csi2_pec.v"
def   = "build/csi2_pec_decision/6_final.def"
gds   = "build/csi2_pec_decision/6_final.gds"

# =============================================================================
# Transitions
# =============================================================================

# Every pin within 1.0 ns at every corner, as 1.4's own constraints ask
[timing]
max_slew_ns = 1.0

# =============================================================================
# Frozen layout
# =============================================================================

# A repair of the same block: cells and wires are new, and what the chip sees
# of the block stays 2.2's, which is 2.0's.
[frozen]
start  = "build/csi2_pec_receive/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is a drop-in repair of release 2.2, placed and routed afresh with its outline, pins and pin order"

# =============================================================================
# Goals
# =============================================================================

# 2.0's die, on the site and row grid
[[goal]]
figure = "die_area_um2"
max    = 2240000

# 2.0's budget on 1.4's workload
[[goal]]
figure = "power_mw"
max    = 75.0

# Release 1.4's workload, fixed from its first sign-off run (run G2), since
# the workload run and its period are 1.4's
[[goal]]
figure = "workload_ns"
min    = 416677.898
max    = 416677.898

# Every register on a port path within 0.10 ns of its clock's mean arrival
[[goal]]
figure = "port_skew_ns"
max    = 0.10
