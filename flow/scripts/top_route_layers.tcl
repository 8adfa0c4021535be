# Routing layers and their global-route adjustments
# Over the partitions M6 is the only horizontal layer and M7 the only vertical one. Neither has pins
# to reach there, so they keep more of their tracks than the layers below.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
