# -----------------------------------------------------------------------------
# lpb_global_route_done.tcl    power recovered on the spare slack
# -----------------------------------------------------------------------------

# The flow's own step for this prints a power report, which stops with two
# corners loaded, so the repair runs here, with the changed nets routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power $::env(LPB_RECOVER_POWER)
detailed_placement
global_route -end_incremental

set faults [check_placement -verbose]
if {$faults > 0} {
  utl::error FLW 1571 "$faults placement faults after power recovery"
}
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
