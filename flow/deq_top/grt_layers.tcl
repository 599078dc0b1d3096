# ROUTING RESOURCES
# Metal3 and Metal5 are the only horizontal signal layers. Where the bus crosses the middle
# strip, the via stacks of the TopMetal1 straps beside the channel take tracks from them, and
# with the usual reserve global route detoured the links into the channel legs. They keep
# nearly all their tracks, and the vertical layers, whose pins sit on Metal2, keep the reserve.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15

# LEGALIZATION AFTER REPAIR
source $::env(REACH_TCL)
