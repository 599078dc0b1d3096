# BANDS BESIDE THE CROSSING
# The bus turns out of the channel into its registers beside the crossing, where the uplink pins of
# ports 1 and 3 and the rx pins of ports 0 and 2 also come out, and the placer packs the bus
# registers, port buffers and part of the chain compare there. A partial blockage over the channel
# and MOUTH_WIDTH around it, in two halves of MOUTH_DEPTH from the strip's edges, holds the
# placement there to MOUTH_DENSITY percent.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(PARTITION_MASTER) } {
    lappend boxes [$inst getBBox]
  }
}
set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
foreach box $boxes {
  if { [$box xMin] == $west } {
    set channel_start [$box xMax]
  } else {
    set channel_end [$box xMin]
  }
  if { [$box yMin] == $south } {
    set strip_start [$box yMax]
  } else {
    set strip_end [$box yMin]
  }
}
set reach [expr { round($::env(MOUTH_WIDTH) * $dbu / 2) }]
set depth [expr { round($::env(MOUTH_DEPTH) * $dbu) }]
set middle [expr { ($channel_start + $channel_end) / 2 }]
foreach { y1 y2 } [list $strip_start [expr { $strip_start + $depth }] [expr { $strip_end - $depth }] $strip_end] {
  set blockage [odb::dbBlockage_create $block [expr { $middle - $reach }] $y1 [expr { $middle + $reach }] $y2]
  $blockage setMaxDensity $::env(MOUTH_DENSITY)
}
utl::info FLW 964 "channel mouths held to $::env(MOUTH_DENSITY)% density over $::env(MOUTH_WIDTH) x $::env(MOUTH_DEPTH) um"

# PIN FIELDS AT THE STRIP'S EDGES
# The rx pins of ports 0 and 2 and the uplink pins of ports 1 and 3 come out of the partitions'
# edges beside the channel. With the bus registers and their buffers placed along those edges the
# bus turned out of the channel through the pin fields, and the router's last violations all lay
# there (runs/crossing.rst). No cell goes within EDGE_KEEPOUT um of either edge of the strip over
# the same width, so that the bus turns into its registers in the middle of the strip.
set keepout [expr { round($::env(EDGE_KEEPOUT) * $dbu) }]
foreach { y1 y2 } [list $strip_start [expr { $strip_start + $keepout }] [expr { $strip_end - $keepout }] $strip_end] {
  odb::dbBlockage_create $block [expr { $middle - $reach }] $y1 [expr { $middle + $reach }] $y2
}
utl::info FLW 971 "no cell within $::env(EDGE_KEEPOUT) um of the strip's edges over $::env(MOUTH_WIDTH) um around the channel"
