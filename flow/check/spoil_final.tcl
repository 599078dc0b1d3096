read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LOST CELLS
# Standard cells other than ties and scan flops are removed until half of the cell area is gone.
# A flop with scan data is kept, since the database refuses to destroy it (ODB-0505), and so is a
# dont_touch spare or a cell on a dont_touch tie net (ODB-0362, ODB-0372).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
  }
}
set removed_area 0.0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $removed_area >= 0.5 * $cell_area } {
    break
  }
  if { [$master isCore] && ![$master isFiller] && ![regexp {tie(hi|lo)$} [$master getName]]
       && [$inst getScanInst] eq "NULL" && ![$inst isDoNotTouch]
       && [llength [lmap iterm [$inst getITerms] { expr { [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] ? 1 : [continue] } }]] == 0 } {
    set removed_area [expr { $removed_area + [$master getWidth] * double([$master getHeight]) }]
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed cells"

# HOLD BUFFERS
# Unconnected buffers named as hold repair names them add 15% to the cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
  }
}
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set count [expr { int(ceil(0.15 * $cell_area / ([$buffer getWidth] * double([$buffer getHeight])))) }]
for { set index 0 } { $index < $count } { incr index } {
  set inst [odb::dbInst_create $block $buffer "hold[expr { 900000 + $index }]"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "Added $count unconnected sg13g2_buf_16 named hold900000 onwards"

# EAST COLUMN
# Partitions east of the middle of the die move 30 um east, which widens the channel between the columns.
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "deq_port" && [[$inst getBBox] xMin] > $middle } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + 30 * $dbu }] $y
    puts "Moved [$inst getName] 30 um east"
  }
}

write_db $::env(SPOIL_OUT)
