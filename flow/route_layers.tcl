# Global routing capacity
# Metal2 carries most pin access, so it keeps the most spare room. The top's
# strip carries the partitions' buses east and west, and needs more of
# Metal3 than a partition does.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal2"} {
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment TopMetal1 0.15
  set_global_routing_layer_adjustment TopMetal2 0.15
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
