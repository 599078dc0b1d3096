# ELASTIC BUFFER MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) } {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if { [llength $macros] != 4 } {
  utl::error FLW 903 "Expected four $::env(SRAM_MASTER) instances, found [llength $macros]"
}

set core [$block getCoreArea]
set core_llx [expr { [$core xMin] / double($dbu) }]
set core_lly [expr { [$core yMin] / double($dbu) }]
set core_urx [expr { [$core xMax] / double($dbu) }]
set core_ury [expr { [$core yMax] / double($dbu) }]
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr { [$master getWidth] / double($dbu) }]
set macro_height [expr { [$master getHeight] / double($dbu) }]

# STRIP POSITIONS
# Strip A lies against the outer (north) edge with its pins facing south, and strip B lies one
# band 2 lower, mirrored so that its pins face north into the same band.
set halo $::env(MACRO_HALO)
set band2 $::env(BAND2_HEIGHT)
set strip_a_y [expr { $core_lly + 3.78 * floor(($core_ury - $macro_height - $core_lly) / 3.78) }]
set strip_b_y [expr { $core_lly + 3.78 * floor(($strip_a_y - $band2 - $macro_height - $core_lly) / 3.78) }]

switch $::env(MACRO_PLAN) {
  strips {
    # Each strip spans the core, its macros flush with the west and east core edges on the site grid.
    set west_x $core_llx
    set east_x [expr { $core_llx + 0.48 * floor(($core_urx - $macro_width - $core_llx) / 0.48) }]
    set slots [list \
      [list $west_x $strip_b_y MX] \
      [list $east_x $strip_b_y MX] \
      [list $west_x $strip_a_y R0] \
      [list $east_x $strip_a_y R0]]
  }
  column {
    # One macro of each strip, with band 2 between them, forms a pair. The second pair lies under
    # the first, its halo against the first's, and the column is centred so that both ends of
    # each band 2 open onto band 1.
    set column_x [expr { $core_llx + 0.48 * round(($core_urx - $core_llx - $macro_width) / 2 / 0.48) }]
    set lower_a_y [expr { $core_lly + 3.78 * floor(($strip_b_y - 2 * $halo - $macro_height - $core_lly) / 3.78) }]
    set lower_b_y [expr { $core_lly + 3.78 * floor(($lower_a_y - $band2 - $macro_height - $core_lly) / 3.78) }]
    set slots [list \
      [list $column_x $lower_b_y MX] \
      [list $column_x $lower_a_y R0] \
      [list $column_x $strip_b_y MX] \
      [list $column_x $strip_a_y R0]]
  }
}

foreach name $macros slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "Macro %s at (%.2f, %.2f) %s" $name $x $y $orientation]
}

if { $::env(MACRO_PLAN) == "strips" } {
  puts [format "Strip B gap %.2f um, band 2 %.2f um, band 1 %.2f um" \
    [expr { $east_x - $west_x - $macro_width }] \
    [expr { $strip_a_y - $strip_b_y - $macro_height }] \
    [expr { $strip_b_y - $core_lly }]]
} else {
  puts [format "Column %.2f um from the west and %.2f um from the east core edge, bands 2 %.2f and %.2f um, band 1 %.2f um deep under it" \
    [expr { $column_x - $core_llx }] [expr { $core_urx - $column_x - $macro_width }] \
    [expr { $strip_a_y - $strip_b_y - $macro_height }] [expr { $lower_a_y - $lower_b_y - $macro_height }] \
    [expr { $lower_b_y - $core_lly }]]
}
