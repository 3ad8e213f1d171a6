# -----------------------------------------------------------------------------
# eco_route.tcl    incremental routing of the touched nets
# -----------------------------------------------------------------------------

source flow/eco_common.tcl
read_record $::env(ECO_RECORD)

source flow/global_route.tcl
set_propagated_clock [all_clocks]

route_nets [changed_nets $::base_nets]

write_db $::env(ECO_OUTPUT)
