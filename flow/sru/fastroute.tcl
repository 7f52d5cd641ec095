# Routing layers and global-route capacity
# Every wire between the two pieces of the centre channel runs through the
# 5 um strip under the keep-out, or over the table SRAM on M5 to M7. With the
# platform's 25% reserve on every layer the strip overflowed, so the layers
# keep none. The strip has no rows, so M2 is free there as well.
set_global_routing_layer_adjustment M2-M7 0.0
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
