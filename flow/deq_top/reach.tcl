# LEGALIZATION REACH
# The core clock, the bus and the long links cross the channel legs and the partitions, where
# there are no rows. Buffers that the tree builder or repair put on those nets can start a
# partition height away from the nearest row, while the flow legalizes after the tree and after
# global-route repair with the placer's default reach. Every legalization in the stage is given
# the reach of the placement stage instead.
if { [info commands ::detailed_placement_default] == "" } {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement { args } {
    ::detailed_placement_default -max_displacement $::env(LEGALIZE_REACH) {*}$args
  }
}
