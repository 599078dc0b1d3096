# CELL AND MACRO AREA
eliminate_dead_logic
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set tie_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_width [expr { max($macro_width, [$master getWidth] / double($dbu)) }]
    set macro_height [expr { max($macro_height, [$master getHeight] / double($dbu)) }]
    continue
  }

  # The floorplan gives every tied pin a tie cell of its own, and these do not grow with repair.
  if { [regexp {tie(hi|lo)$} [$master getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set tie_area [expr { $tie_area + ([llength [[$iterm getNet] getITerms]] - 1) * $area }]
      }
    }
    continue
  }

  # Every flop is counted at the size of its scan twin, because scan_replace swaps it before placement.
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if { $twin != "NULL" } {
    set area [expr { [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) }]
  }
  set cell_area [expr { $cell_area + $area }]
}

# CORE AND DIE
lassign $::env(DIE_MARGINS) margin_x margin_y
set core_area [expr { ($::env(CELL_GROWTH) * $cell_area + $tie_area + $macro_area) / $::env(FINAL_UTILIZATION) }]

# The die height is a multiple of 6.72 um, so that both the height and the 3:2 width fall on the
# 0.42 um and 0.48 um track grids and a mirrored copy keeps its tracks at the top. It is rounded
# down, since utilization must reach the target.
set derived_height [expr { 6.72 * floor((sqrt($core_area / 1.5) + 2 * $margin_y) / 6.72) }]
puts [format "Cells %.0f um2 with scan flops, ties %.0f um2, macros %.0f um2, core %.0f um2 at %.2f, die height %.2f um" \
  $cell_area $tie_area $macro_area $core_area $::env(FINAL_UTILIZATION) $derived_height]

# An explicit height replaces the derived one, so that a smaller outline can be tried.
set die_height $derived_height
if { [info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) != "" } {
  set die_height $::env(DIE_HEIGHT)
  if { abs($die_height / 6.72 - round($die_height / 6.72)) > 1e-6 } {
    utl::error FLW 905 "Die height $die_height um is not a multiple of 6.72 um"
  }
}
set die_width [expr { 1.5 * $die_height }]
set core_width [expr { $die_width - 2 * $margin_x }]
set core_height [expr { $die_height - 2 * $margin_y }]
puts [format "Die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, %.1f%% projected utilization" \
  $die_width $die_height [expr { $die_width * $die_height }] $core_width $core_height \
  [expr { 100 * $::env(FINAL_UTILIZATION) * $core_area / ($core_width * $core_height) }]]

# MACRO PLAN
# strips: two strips of two macros across the core, with a gap in strip B for the links to band 2.
# column: two pairs of macros, each pair with its band 2, stacked in one column against the outer
# edge, clear of the west and east core edges so that band 2 opens at both ends.
set band2 $::env(BAND2_HEIGHT)
set halo $::env(MACRO_HALO)
switch $::env(MACRO_PLAN) {
  strips {
    set strip_gap [expr { $core_width - 2 * $macro_width }]
    if { $strip_gap < $::env(MIN_STRIP_GAP) } {
      utl::error FLW 901 [format "Core %.2f um wide leaves a strip gap of %.2f um, under %s um" \
        $core_width $strip_gap $::env(MIN_STRIP_GAP)]
    }
  }
  column {
    set mouth [expr { ($core_width - $macro_width) / 2 }]
    set column_height [expr { 4 * $macro_height + 2 * $band2 + 2 * $halo }]
    # Band 1 must also pass under the column, at least as wide as a strip gap, to join its two sides.
    if { $mouth < $::env(MIN_STRIP_GAP) || $column_height + $halo + $::env(MIN_STRIP_GAP) > $core_height } {
      utl::error FLW 906 [format "Core %.2f x %.2f um holds no macro column of %.2f x %.2f um with band 1 around it" \
        $core_width $core_height $macro_width $column_height]
    }
  }
  default {
    utl::error FLW 907 "Unknown MACRO_PLAN $::env(MACRO_PLAN)"
  }
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]
