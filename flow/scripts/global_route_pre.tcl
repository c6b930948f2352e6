# ============================================================================
# global_route_pre.tcl
# Routing capacity for the global router
# ============================================================================

# With the platform's 0.25 reduction on every layer, a few gcell edges at the
# weight macro's west pin face and along the south pins stay a track over
# their adjusted capacity, although their tracks are free. The global route
# alone is given 0.10, so that the placer's view of the layers is kept. M6
# gets 0.05, because the wires between the south pins on both sides of the
# weight macro cross it on M6 along the core's south edge.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_global_routing_layer_adjustment M6 0.05
