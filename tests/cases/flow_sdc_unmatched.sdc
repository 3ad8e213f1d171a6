# -----------------------------------------------------------------------------
# flow_sdc_unmatched.sdc    exception on a register that no longer exists
# -----------------------------------------------------------------------------

set_multicycle_path 2 -setup -to [get_cells {u_packet_checker.compare_flag_old*}]
