read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 0.10

# AREAS
# Hold repair names its buffers hold<N>, the top's repair before the router hold_pre_<N> and the
# hold ECO eco_hold_<N>, and sizing keeps the name. The cell area is that of every
# standard cell at this level, fill excluded, so macros and partitions don't count.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master isFiller] } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {(^|/)(hold|hold_pre_|eco_hold_)\d+$} [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
if { $cell_area == 0 } {
  puts "HOLD BUFFERS FAIL: no standard cell in $::env(HOLD_ODB)"
  exit 1
}

set share [expr { $hold_area / $cell_area }]
set figures [format "%s, %d hold buffers, %.1f um2 of %.1f um2 cell area, %.2f%% against under %.0f%%" \
  [$block getName] $hold_count $hold_area $cell_area [expr { 100 * $share }] [expr { 100 * $limit }]]
if { $share >= $limit } {
  puts "HOLD BUFFERS FAIL: $figures"
  exit 1
}
puts "HOLD BUFFERS PASS: $figures"
