# Global-route capacity by layer at the top. Its first global route overflowed by one
# or two tracks of Metal3 beside the west delay line, where the AXI, register and rate
# counter traffic passes under the memory, so Metal3 keeps less in reserve than in
# the partition.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
