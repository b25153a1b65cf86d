# ============================================================================
# fastroute.tcl  Bank global routing layers and capacity
# ============================================================================

# The channel mouths below the macro row carry every vertical wire between
# the read-modify-write channels and the queue rows. M3 to M5 are derated
# far less than the platform's 25%, and M2 keeps its derating for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
