# -----------------------------------------------------------------------------
# csi2_pec_lpb_shift.sdc    scan shift constraints of release 1.3.1
# -----------------------------------------------------------------------------

source constraints/csi2_pec_shift.sdc

# =============================================================================
# Transitions
# =============================================================================

# The bound of the functional mode holds in shift too
set_max_transition 1.0 [current_design]
