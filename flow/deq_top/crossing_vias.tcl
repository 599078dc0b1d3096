# GRID VIAS BESIDE THE CROSSING
# Every rail under a TopMetal1 strap takes a via stack up to it, and each stack blocks one Metal3
# and three Metal5 tracks. At the strap columns next to the crossing every horizontal link of the
# strip passes, so the stacks there are removed and those rails are fed from the next straps out,
# at most 100 um away (doc/plan.rst, centre crossing).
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
set reach [expr { round($::env(CROSSING_VIA_CLEARANCE) * $dbu) }]
set x1 [expr { $channel_start - $reach }]
set x2 [expr { $channel_end + $reach }]

# The stacks are the vias from Metal1 up to TopMetal1 and their pads on Metal2 to Metal5. The
# rails on Metal1, the straps on TopMetal1 and their vias up to TopMetal2 stay.
set stack_layers { Metal2 Metal3 Metal4 Metal5 }
set removed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { [[$via getTopLayer] getName] == "TopMetal2" } {
          continue
        }
        lassign [$sbox getViaXY] x y
      } else {
        if { [[$sbox getTechLayer] getName] ni $stack_layers } {
          continue
        }
        set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      }
      if { $x > $x1 && $x < $x2 && $y > $strip_start && $y < $strip_end } {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
if { $removed == 0 } {
  utl::error FLW 969 "No grid via found beside the crossing"
}
utl::info FLW 970 [format "%d grid vias and pads removed within %.1f um of the crossing" $removed $::env(CROSSING_VIA_CLEARANCE)]
