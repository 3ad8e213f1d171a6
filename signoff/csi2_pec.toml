# -----------------------------------------------------------------------------
# csi2_pec.toml    sign-off configuration of the csi2_pec block
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec.limits.toml", "signoff/csi2_pec_block.toml", "signoff/csi2_pec_modes.toml"]
design   = "design.json"
patience = 2                       # routed block with fill: drc and lvs run long

[files]
synth = "build/csi2_pec/synth/csi2_pec.v"
def   = "build/csi2_pec/6_final.def"
gds   = "build/csi2_pec/6_final.gds"
