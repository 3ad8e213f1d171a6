# -----------------------------------------------------------------------------
# csi2_pec_spare.toml    sign-off configuration of the release 1.2 base
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_modes.toml"]
design   = "build/eco/src/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# The spares add no function, so equiv compares with release 1.1's
# resynthesized netlist
[files]
synth = "build/eco/synth/csi2_pec.v"
def   = "build/csi2_pec_spare/6_final.def"
gds   = "build/csi2_pec_spare/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# Fill is taken out and put back around the spares, which the placement item
# does not count.
[frozen]
start = "build/csi2_pec_eco/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# =============================================================================
# Goals of the spare placement
# =============================================================================

# 65 clusters of 17 spares and 5 tie cells each (1,105 and 325)
[[goal]]
figure = "cells_added"
max    = 1430

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# The 325 tie nets, and a clock leaf for each of the 130 spare flops at most
[[goal]]
figure = "nets_rerouted"
max    = 455
