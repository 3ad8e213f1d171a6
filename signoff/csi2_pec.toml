# -----------------------------------------------------------------------------
# csi2_pec.toml    sign-off configuration of the csi2_pec block
# -----------------------------------------------------------------------------

include = "signoff/csi2_pec.limits.toml"
design  = "design.json"

[files]
synth = "build/csi2_pec/synth/csi2_pec.v"
def   = "build/csi2_pec/3_place.def"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/csi2_pec_func.sdc", "constraints/csi2_pec_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csi2_pec_shift.sdc", "constraints/csi2_pec_scan.sdc"]

# =============================================================================
# Macros and inserted logic
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains; functional mode holds both test inputs low"

[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give the A_DOUT load limit as 6.4e-14 in picofarads, a unit slip; the SDC holds these pins to 64 fF"
