# -----------------------------------------------------------------------------
# csi2_pec_140_modes.toml    modes of release 1.4
# -----------------------------------------------------------------------------

# The constraints of the 140 MHz grade, with the 1.0 ns transition bound on
# every pin and the crossings listed by their receiving pins

[[mode]]
name = "func"
sdc  = ["constraints/csi2_pec_140.sdc", "constraints/csi2_pec_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csi2_pec_140_shift.sdc", "constraints/csi2_pec_scan.sdc"]
