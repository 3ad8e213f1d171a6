# -----------------------------------------------------------------------------
# csi2_pec_lpb.sdc    functional constraints of release 1.3.1
# -----------------------------------------------------------------------------

source constraints/csi2_pec_func.sdc

# =============================================================================
# Transitions
# =============================================================================

# Every pin switches within 1.0 ns, well inside the Liberty limit of 2.507 ns,
# so that no input sits in its tables' last column and slow inputs draw no
# crowbar current. Sign-off holds the same bound.
set_max_transition 1.0 [current_design]
