# -----------------------------------------------------------------------------
# csi2_pec_drc.toml    DRC of the hand-off GDS with the kit's extra rules
# -----------------------------------------------------------------------------

# Run with --only drc. The layout is chosen by -D def=... -D gds=..., so the
# same configuration judges a later database of the block.
include  = "signoff/csi2_pec.limits.toml"
design   = "design.json"
patience = 4                       # the extra rules run on one core, over an hour here

[vars]
def = "build/csi2_pec/6_final.def"
gds = "build/csi2_pec/6_final.gds"

[files]
synth = "build/csi2_pec/synth/csi2_pec.v"
def   = "$def"
gds   = "$gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
