# -----------------------------------------------------------------------------
# csi2_pec_eco.toml    sign-off configuration of the release 1.1 ECO
# -----------------------------------------------------------------------------

include  = ["signoff/csi2_pec.limits.toml", "signoff/csi2_pec_block.toml"]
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

[frozen]
start  = "build/csi2_pec/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "fill is taken out where a new cell needs its sites and the rows are filled again after routing"
