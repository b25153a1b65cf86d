# ============================================================================
# fastroute.tcl  Bank global routing layers and capacity
# ============================================================================

# Every layer keeps the kit's 25% derating. No net joins the two
# read-modify-write channels over the macros, and the bank routes without
# overflow at these values, so the global router sees the demand that the
# detailed router will meet at the macro pin edges.
set_global_routing_layer_adjustment M2-M5 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
