# The first detailed route left most of its violations on M2 and M3, where
# every pin is reached, while global routing used under a fifth of the
# tracks. Global routing keeps more of M2 and M3 free for pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
