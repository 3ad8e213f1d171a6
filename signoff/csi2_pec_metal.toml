# -----------------------------------------------------------------------------
# csi2_pec_metal.toml    sign-off configuration of release 1.2
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_modes.toml"]
design   = "build/metal/src/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# The RTL with both pairs of patches, synthesized as release 1.0 was, is the
# reference of equiv
[files]
synth = "build/metal/synth/csi2_pec.v"
def   = "build/csi2_pec_metal/6_final.def"
gds   = "build/csi2_pec_metal/6_final.gds"

# =============================================================================
# Frozen layout
# =============================================================================

# A metal-only change: every cell of the 1.2 base stays, fill included. The
# change routes on Metal1 to Metal5 with Via1 to Via4, so the layers above
# them, the grid's TopMetal1 and the chip's TopMetal2, must stay as they are.
[frozen]
start  = "build/csi2_pec_spare/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change joins spare cells by wires on the signal layers Metal1 to Metal5 and Via1 to Via4 alone"

# =============================================================================
# Goals of the metal-only change
# =============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Four times the 110 nets whose pins the change touches: 43 new nets (the
# patch's 42 and the leaf of one spare clock buffer) and 67 nets of the 1.2
# base (the nets that the patch reads or takes pins from, the reset and scan
# enable nets of its registers, the tie nets of the spares that it uses, the
# old clock leaves of the spare flops, the net that feeds the spare clock
# buffer, and the scan link that the new flops take over)
[[goal]]
figure = "nets_rerouted"
max    = 440
