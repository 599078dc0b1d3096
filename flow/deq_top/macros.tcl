# PARTITIONS
# u_port0 and u_port1 form the north row in R0 and u_port2 and u_port3 the south row in MX,
# so that every inner edge faces the middle strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(PARTITION_MASTER) } {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if { [llength $partitions] != 4 } {
  utl::error FLW 912 "Expected four $::env(PARTITION_MASTER) instances, found [llength $partitions]"
}

set master [[$block findInst [lindex $partitions 0]] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set die [$block getDieArea]
set side [expr { ([$die dx] / double($dbu) - 2 * $width - $::env(CHANNEL_WIDTH)) / 2 }]
set west_x $side
set east_x [expr { $side + $width + $::env(CHANNEL_WIDTH) }]
set south_y $::env(OUTER_MARGIN)
set north_y [expr { $::env(OUTER_MARGIN) + $height + $::env(STRIP_HEIGHT) }]

set slots [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y MX]]

foreach name $partitions slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "Partition %s at (%.2f, %.2f) %s" $name $x $y $orientation]
}
