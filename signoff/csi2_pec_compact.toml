# -----------------------------------------------------------------------------
# csi2_pec_compact.toml    sign-off configuration of release 2.0
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec_140.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_140_modes.toml"]
design   = "build/g140/src/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# Release 1.4's sources, bench and constraints, laid out in the compact
# outline. The netlist synthesized at 7.143 ns is both the flow's netlist and
# the reference of equiv.
[files]
synth = "build/csi2_pec_compact/synth/csi2_pec.v"
def   = "build/csi2_pec_compact/6_final.def"
gds   = "build/csi2_pec_compact/6_final.gds"

# =============================================================================
# Transitions
# =============================================================================

# Every pin within 1.0 ns at every corner, as 1.4's own constraints ask
[timing]
max_slew_ns = 1.0

# =============================================================================
# Frozen layout
# =============================================================================

# A derivative in a new outline: macro places, pin positions and grid are
# new, and the ports and the pin order on each edge stay those of 1.4.
[frozen]
start  = "build/csi2_pec_140/6_final.def"
keep   = ["ports", "pin_order"]
reason = "release 2.0 is release 1.4 in a smaller outline, placed and routed afresh; the chip places it anew, and the front end and pattern controller keep the pin order of each edge"

# =============================================================================
# Goals
# =============================================================================

# 6.3 % below 1.4's 2.391 mm2, on the site and row grid
[[goal]]
figure = "die_area_um2"
max    = 2240000

# 1.4's budget on 1.4's workload
[[goal]]
figure = "power_mw"
max    = 75.0

# Release 1.4's workload, fixed from its first sign-off run (run G2), since
# the bench and its period are 1.4's
[[goal]]
figure = "workload_ns"
min    = 416677.898
max    = 416677.898

# Every register on a port path within 0.10 ns of its clock's mean arrival
[[goal]]
figure = "port_skew_ns"
max    = 0.10
