# Routing layers and global-route capacity
# The input registers crowd the north-west corner, and the platform's 25%
# reserve on every layer left overflow on M3 along the lower edge of their
# band. M3 and the upper layers keep a smaller reserve.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M6 0.10
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
