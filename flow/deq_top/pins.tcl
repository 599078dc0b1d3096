# ORFS sources this file inside a procedure, so what the procedures below share is global.
set ::block [ord::get_db_block]
set dbu [$::block getDbUnitsPerMicron]
set die [$::block getDieArea]
set ::die_width [expr { [$die dx] / double($dbu) }]
set ::die_height [expr { [$die dy] / double($dbu) }]

# Places pins in order from a start coordinate along one edge, stepping by pitch and taking
# the layers in turn.
proc place_row { names edge start pitch layers } {
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
      east { set location [list $::die_width $position] }
      west { set location [list 0 $position] }
    }
    set size [expr { $edge in { north south } ? {0.2 0.8} : {0.8 0.2} }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr { $position + $pitch }]
    incr index
  }
}

proc ports { pattern } {
  set names {}
  foreach bterm [$::block getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 913 "No port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# PARTITION GEOMETRY
set boxes {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] getName] == $::env(PARTITION_MASTER) } {
    lappend boxes [$inst getBBox]
  }
}
set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
foreach box $boxes {
  if { [$box xMin] == $west } {
    set channel_start [expr { [$box xMax] / double($dbu) }]
  }
  if { [$box yMin] == $south } {
    set strip_start [expr { [$box yMax] / double($dbu) }]
  }
}
set channel_middle [expr { $channel_start + $::env(CHANNEL_WIDTH) / 2.0 }]
set strip_middle [expr { $strip_start + $::env(STRIP_HEIGHT) / 2.0 }]

# RECEIVE LINKS AND UPLINKS
# Each side holds four groups around the middle strip, port 0 to the north, so that the
# retiming registers beside them lead straight into the strip.
set pitch 0.84
set group_gap 8.4
foreach { edge pattern } { east {^(rx%d_(data|k)\[\d+\]|clk_rx%d|rst_rx%d_n)$} west {^ul%d_} } {
  set groups {}
  set span [expr { -$group_gap }]
  for { set port 0 } { $port < 4 } { incr port } {
    set names [ports [format $pattern $port $port $port]]
    lappend groups $names
    set span [expr { $span + [llength $names] * $pitch + $group_gap }]
  }
  set position [expr { 0.42 * round(($strip_middle + $span / 2) / 0.42) }]
  foreach names $groups {
    set position [expr { $position - ([llength $names] - 1) * $pitch }]
    place_row $names $edge $position $pitch { Metal3 Metal5 }
    set position [expr { $position - $pitch - $group_gap }]
  }
}

# NORTH EDGE
# The bus comes in over the channel between the columns, with the core clock and reset beside
# it. The register port enters over the west region.
set bus_in [concat [ports {^bus_in_valid$}] [ports {^bus_in_data\[}]]
set start [expr { 0.48 * round(($channel_middle - [llength $bus_in] * 0.24) / 0.48) }]
place_row $bus_in north $start 0.48 { Metal2 Metal4 }
place_row [ports {^(clk_core|rst_core_n)$}] north [expr { $start + [llength $bus_in] * 0.48 + 4.8 }] 4.8 { Metal4 }
place_row [ports {^reg_}] north 9.6 0.96 { Metal2 Metal4 }

# SOUTH EDGE
# The framer sync comes from the transmit framers that take the bus, so it sits at the east
# end of the bus pins. The test ports sit at the west end, so that the chains of all four
# partitions reach the middle strip through the channel.
set bus_out [concat [ports {^bus_out_valid$}] [ports {^bus_out_data\[}]]
place_row $bus_out south $start 0.48 { Metal2 Metal4 }
place_row [ports {^tx_hf_sync$}] south [expr { $start + [llength $bus_out] * 0.48 + 4.8 }] 0.48 { Metal4 }
set test [ports {^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$}]
place_row $test south [expr { $start - [llength $test] * 0.48 - 4.8 }] 0.48 { Metal2 Metal4 }
