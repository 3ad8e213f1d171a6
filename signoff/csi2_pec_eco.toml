# -----------------------------------------------------------------------------
# csi2_pec_eco.toml    sign-off configuration of the release 1.1 ECO
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_modes.toml"]
design   = "build/eco/src/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# The patched RTL, synthesized as release 1.0 was, is the reference of equiv
[files]
synth = "build/eco/synth/csi2_pec.v"
def   = "build/csi2_pec_eco/6_final.def"
gds   = "build/csi2_pec_eco/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# The cells excepted are the 1.0 gates that the netlist patch leaves without a
# load, as build/csi2_pec_eco/patch.txt lists them, and are removed, not moved.
# Fill is taken out and put back around the new cells, which the placement
# item does not count.
[frozen]
start  = "build/csi2_pec/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_13338_", "_14274_", "_14330_", "_14344_", "_23053_", "_23054_", "_23055_", "_23058_",
          "_23059_", "_23060_", "_23062_", "_24810_", "_24875_"]
reason = "1.0 logic left without a load by the netlist patch is removed, as the specification's ECO method says"

# =============================================================================
# Goals of the ECO
# =============================================================================

# Twice the 94 cells that the patch needs against the 1.0 synthesized netlist
[[goal]]
figure = "cells_added"
max    = 188

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 13

# Four times the 215 nets whose pins the ECO changes (101 new, 114 of 1.0)
[[goal]]
figure = "nets_rerouted"
max    = 860
