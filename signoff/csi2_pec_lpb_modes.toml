# -----------------------------------------------------------------------------
# csi2_pec_lpb_modes.toml    modes of release 1.3.1
# -----------------------------------------------------------------------------

# The constraints of the earlier releases with the 1.0 ns transition bound
# on every pin, which sign-off's max_slew_ns of 1.3.1 asks the SDC to carry

[[mode]]
name = "func"
sdc  = ["constraints/csi2_pec_lpb.sdc", "constraints/csi2_pec_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csi2_pec_lpb_shift.sdc", "constraints/csi2_pec_scan.sdc"]
