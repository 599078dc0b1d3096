# PARTITION SIZE
set db [ord::get_db]
set master [$db findMaster $::env(PARTITION_MASTER)]
if { $master == "NULL" } {
  utl::error FLW 911 "No LEF view of $::env(PARTITION_MASTER)"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_width [expr { [$master getWidth] / double($dbu) }]
set partition_height [expr { [$master getHeight] / double($dbu) }]

# OUTLINE
# The side regions are sized so that the outline is 3:2 when the partitions are 3:2.
set channel $::env(CHANNEL_WIDTH)
set strip $::env(STRIP_HEIGHT)
set margin $::env(OUTER_MARGIN)
set side [expr { (1.5 * ($strip + 2 * $margin) - $channel) / 2 }]
# The partitions' pins must stay on the top's vertical tracks (0.48 um), so the side regions must
# be a whole number of tracks wide.
set tracks [expr { $side / 0.48 }]
if { abs($tracks - round($tracks)) > 1e-6 } {
  utl::error FLW 914 [format "Side regions of %.4f um are off the 0.48 um track grid" $side]
}
set die_width [expr { 2 * $partition_width + $channel + 2 * $side }]
set die_height [expr { 2 * $partition_height + $strip + 2 * $margin }]

puts [format "Partition %.2f x %.2f um, side regions %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height $side $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

# The rows stop short of the die edge, so that no rail end becomes a supply pin there.
lassign $::env(CORE_INSET) inset_x inset_y
set ::env(CORE_AREA) [list $inset_x $inset_y [expr { $die_width - $inset_x }] [expr { $die_height - $inset_y }]]
