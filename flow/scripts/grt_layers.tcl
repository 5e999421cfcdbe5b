# Global-route capacity by layer (PRE_GLOBAL_ROUTE_TCL). Metal2 carries the cells' pin
# access and is crowded first, so it keeps most of its tracks in reserve; Metal3 half;
# the upper layers little. Against a flat 0.3 this gives the detailed router room
# where it needs it. TopMetal1 is routed only at the top, where its straps share it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
