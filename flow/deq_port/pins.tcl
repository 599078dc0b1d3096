# PIN GROUPS ALONG THE INNER EDGE
# Groups run west to east. Every signal pin sits on the south die edge, which faces the middle
# strip of the top in both the R0 and the MX copies.
set groups {
  uplink  {^ul_}
  config  {^cfg_}
  chain   {^chn_}
  hub     {^hub_}
  core    {^(clk_core|rst_core_n|scan_en|test_mode|scan_in\[0\]|scan_out\[0\])$}
  receive {^(clk_rx|rst_rx_n|scan_in\[1\]|scan_out\[1\]|rx_data\[\d+\]|rx_k\[\d+\])$}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set members [dict create]
foreach { group pattern } $groups {
  dict set members $group {}
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] isSpecial] } {
    continue
  }
  set name [$bterm getName]
  set found 0
  foreach { group pattern } $groups {
    if { [regexp $pattern $name] } {
      dict lappend members $group $name
      set found 1
      break
    }
  }
  if { !$found } {
    utl::error FLW 902 "Port $name belongs to no pin group"
  }
}

# PITCHES
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
lassign $::env(DIE_MARGINS) margin_x margin_y
set pitch 4.8
set group_gap [expr { 4 * $pitch }]
set middle {config chain hub core}

# Uplinks start at the west end and the receive links end at the east end.
# The groups between them are packed around the middle of the edge.
set positions [dict create]
dict set positions uplink [expr { $margin_x + $pitch }]
dict set positions receive [expr { $die_width - $margin_x - $pitch * [llength [dict get $members receive]] }]
set span [expr { $group_gap * ([llength $middle] - 1) }]
foreach group $middle {
  set span [expr { $span + $pitch * [llength [dict get $members $group]] }]
}
set x [expr { ($die_width - $span) / 2 }]
foreach group $middle {
  dict set positions $group $x
  set x [expr { $x + $pitch * [llength [dict get $members $group]] + $group_gap }]
}

# PLACEMENT ON METAL4
foreach { group pattern } $groups {
  set x [dict get $positions $group]
  foreach name [lsort -dictionary [dict get $members $group]] {
    set track_x [expr { 0.48 * round($x / 0.48) }]
    place_pin -pin_name $name -layer Metal4 -location [list $track_x 0] -pin_size {0.2 0.8} \
      -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
  puts [format "Pins %-8s %3d from x = %.2f um" $group [llength [dict get $members $group]] \
    [dict get $positions $group]]
}
