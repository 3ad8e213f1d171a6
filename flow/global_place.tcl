# -----------------------------------------------------------------------------
# global_place.tcl    routing resources seen by global placement
# -----------------------------------------------------------------------------

# Routability-driven placement judges congestion from global routes, so it
# gets the signal layers and the per-layer derating that routing will use.
# Metal2 carries most cell pin access, and Metal5 shares its tracks with the
# power straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.30
set_global_routing_layer_adjustment Metal5 0.30
