# GLOBAL ROUTING CAPACITY AT THE TOP
source [file join [file dirname [info script]] route_layers.tcl]

# The strip's Metal3 and Metal5 carry the partitions' buses and the datapath
# east and west, and the grid's via stacks take three of the nine tracks of
# each row at every TopMetal1 strap. No cell pin lies on Metal5, so its
# reserve is kept small and the stacks, which the router counts as
# blockages, are its only obstacles.
set_global_routing_layer_adjustment Metal5 0.05
