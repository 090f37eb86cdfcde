# Top routing layers

# Keep 10% of each layer in reserve, not the platform's 25%. The four issue buses fill the west end of the
# middle channel to about 90% of its horizontal tracks on M2, M4 and M6.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
