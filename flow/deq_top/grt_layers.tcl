# ROUTING RESOURCES
# With no rows under the crossing, the horizontal layers keep their tracks there, so every layer
# takes the usual reserve and global route sees what the detailed router will find. The vertical
# layers, whose pins sit on Metal2, keep more.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.20
set_global_routing_layer_adjustment Metal5 0.20
set_global_routing_layer_adjustment TopMetal1 0.15

# LEGALIZATION AFTER REPAIR
source $::env(REACH_TCL)

# LEGALIZATION AFTER REPAIR
# Repair after global routing can start a buffer over a partition, so its legalization
# needs the reach of the placement stage as well.
source $::env(REACH_TCL)

# REPAIR AFTER GLOBAL ROUTING
# Only setup is repaired here. The resizer legalizes the hold buffers of its repair with the
# placer's default reach, and three that it started near the channel could not be placed
# (DPL-0036), so hold is repaired after the tree and, where routing leaves a miss, by the ECO on
# the routed database. The rebuffer chains that this repair builds stay, because removing buffers
# once the nets are routed globally crashes the router.
if { [info commands ::repair_timing_flow] == "" } {
  rename ::repair_timing_helper ::repair_timing_flow
  proc ::repair_timing_helper { args } {
    if { [llength $args] == 0 } {
      set args -setup
    }
    ::repair_timing_flow {*}$args
  }
}
