# -----------------------------------------------------------------------------
# csi2_pec_modes.toml    modes of releases 1.0 to 1.3
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/csi2_pec_func.sdc", "constraints/csi2_pec_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csi2_pec_shift.sdc", "constraints/csi2_pec_scan.sdc"]
