# -----------------------------------------------------------------------------
# csi2_pec_metal.toml    sign-off configuration of release 1.2
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec.limits.toml", "signoff/csi2_pec_block.toml"]
design   = "build/metal/src/design.json"
patience = 2                       # routed block with fill: drc and lvs run long

# The RTL with both pairs of patches, synthesized as release 1.0 was, is the
# reference of equiv
[files]
synth = "build/metal/synth/csi2_pec.v"
def   = "build/csi2_pec_metal/6_final.def"
gds   = "build/csi2_pec_metal/6_final.gds"
