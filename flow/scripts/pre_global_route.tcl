# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Setup reserve at the banks for the repairs that follow
source $::env(FLOW_SCRIPTS)/bank_reserve.tcl
bank_reserve_apply
