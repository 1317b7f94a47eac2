# Global routing layers
# The strip's data runs east to west, so the horizontal M2 and M4 carry most of it. With the
# platform's 25% capacity reduction on every layer, global routing did not converge beside the
# palette banks (about 300 overflows); with 15% it converged with none.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
