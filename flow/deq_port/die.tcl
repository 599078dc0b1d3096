# CELL AND MACRO AREA
eliminate_dead_logic
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set tie_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_width [expr { max($macro_width, [$master getWidth] / double($dbu)) }]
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
# 0.42 um and 0.48 um track grids and a mirrored copy keeps its tracks at the top.
set die_height [expr { 6.72 * round((sqrt($core_area / 1.5) + 2 * $margin_y) / 6.72) }]
set die_width [expr { 1.5 * $die_height }]
set core_width [expr { $die_width - 2 * $margin_x }]

puts [format "Cells %.0f um2 with scan flops, ties %.0f um2, macros %.0f um2, core %.0f um2 at %.2f" \
  $cell_area $tie_area $macro_area $core_area $::env(FINAL_UTILIZATION)]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width [expr { $die_height - 2 * $margin_y }]]

set strip_gap [expr { $core_width - 2 * $macro_width }]
if { $strip_gap < $::env(MIN_STRIP_GAP) } {
  utl::error FLW 901 [format "Core %.2f um wide leaves a strip gap of %.2f um, under %s um" \
    $core_width $strip_gap $::env(MIN_STRIP_GAP)]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]
