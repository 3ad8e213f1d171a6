# -----------------------------------------------------------------------------
# global_route.tcl    routing layers for global routing
# -----------------------------------------------------------------------------

# The layers keep their full capacity. Derated by 0.65 to 0.15 per layer, or
# by 0.2 on each, global routing overflowed at the mouths of the lower bank
# channels and in the strips at the die edge beside the SRAM columns, while
# every gcell edge there still had free tracks. At full capacity a few edges
# just inside the SRAM pin edges, where the SRAMs' VDD! pins block Metal4, can
# stay one track over; detailed routing clears them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
