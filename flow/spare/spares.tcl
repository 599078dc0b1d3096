# The flow sources hook scripts inside a procedure, so the state shared by the procedures below
# lives in the namespace spare.
namespace eval ::spare {
  variable rows
  variable radius
  variable targets
  variable target_buckets
  variable uncovered
  variable reach2
}

proc ::spare::spare_kind { master } {
  regsub {^sg13g2_} $master {} kind
  regsub {_\d+$} $kind {} kind
  return $kind
}

proc ::spare::inside_box { x y boxes } {
  foreach { x1 y1 x2 y2 } $boxes {
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

proc ::spare::row_at { x y } {
  variable rows
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y < $y2 } {
      return $row
    }
  }
  return ""
}

proc ::spare::bucket_key { x y } {
  variable radius
  return "[expr { int(floor($x / $radius)) }],[expr { int(floor($y / $radius)) }]"
}

proc ::spare::near_keys { x y } {
  variable radius
  set column [expr { int(floor($x / $radius)) }]
  set line [expr { int(floor($y / $radius)) }]
  set keys {}
  foreach dx { -1 0 1 } {
    foreach dy { -1 0 1 } {
      lappend keys "[expr { $column + $dx }],[expr { $line + $dy }]"
    }
  }
  return $keys
}

proc ::spare::cover { x y } {
  variable targets
  variable target_buckets
  variable uncovered
  variable reach2
  set covered {}
  foreach key [near_keys $x $y] {
    if { ![dict exists $target_buckets $key] } {
      continue
    }
    foreach index [dict get $target_buckets $key] {
      if { [dict exists $uncovered $index] } {
        lassign [lindex $targets $index] tx ty
        if { ($tx - $x) * ($tx - $x) + ($ty - $y) * ($ty - $y) <= $reach2 } {
          lappend covered $index
        }
      }
    }
  }
  return $covered
}

proc ::spare::insert { } {
  variable rows
  variable radius
  variable targets
  variable target_buckets
  variable uncovered
  variable reach2

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  set radius $::env(SPARE_RADIUS)

  # GROUP MIX
  # The clock gate joins every other group. Each tie cell drives at most SPARE_TIE_FANOUT pins,
  # because the kit's fanout limit of 8 holds on tie nets too.
  set mix $::env(SPARE_MIX)
  set gate $::env(SPARE_GATE)
  set tie_fanout $::env(SPARE_TIE_FANOUT)
  foreach name [concat $mix $gate sg13g2_tielo sg13g2_tiehi] {
    if { [$db findMaster $name] == "NULL" } {
      utl::error FLW 930 "Spare cell $name is not in the kit"
    }
  }


  # ROW AREA
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] [$row getOrient]]
  }

  # Blockages, fences and the avoided boxes take no group unless a target has no other cover.
  set closed $::env(SPARE_AVOID)
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set fence [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
      lappend fences [list {*}$fence $region]
      lappend closed {*}$fence
    }
  }



  # COVER TARGETS
  # Either the whole row area, sampled every SPARE_SAMPLE um along the middle of every row, so that
  # cells that the clock tree and the repairs add after this stage are covered too, or the cells
  # placed now.
  set targets {}
  if { $::env(SPARE_COVER) == "rows" } {
    set step $::env(SPARE_SAMPLE)
    foreach row $rows {
      lassign $row x1 y1 x2 y2
      set y [expr { ($y1 + $y2) / 2 }]
      for { set x $x1 } { $x < $x2 } { set x [expr { $x + $step }] } {
        lappend targets [list $x $y]
      }
      lappend targets [list $x2 $y]
    }
  } else {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isCore] && ![$master isFiller] } {
        set box [$inst getBBox]
        lappend targets [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
          [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
      }
    }
  }



  set reach [expr { $radius - $::env(SPARE_MARGIN) }]
  set reach2 [expr { $reach * $reach }]
  set target_buckets [dict create]
  set uncovered [dict create]
  set index 0
  foreach target $targets {
    dict lappend target_buckets [bucket_key {*}$target] $index
    dict set uncovered $index 1
    incr index
  }


  # LATTICE
  # Staggered lattice points that fall in an open row and cover something.
  set points {}
  if { [llength $::env(SPARE_PITCH)] == 2 } {
    lassign $::env(SPARE_PITCH) pitch_x pitch_y
    lassign $::env(SPARE_OFFSET) offset_x offset_y
    set core [$block getCoreArea]
    set line 0
    for { set y [expr { [$core yMin] / double($dbu) + $offset_y }] } { $y < [$core yMax] / double($dbu) } \
      { set y [expr { $y + $pitch_y }] } {
      set start [expr { [$core xMin] / double($dbu) + $offset_x + ($line % 2) * $pitch_x / 2.0 }]
      for { set x $start } { $x < [$core xMax] / double($dbu) } { set x [expr { $x + $pitch_x }] } {
        if { [row_at $x $y] != "" && ![inside_box $x $y $closed] } {
          set covered [cover $x $y]
          if { [llength $covered] > 0 } {
            lappend points [list $x $y]
            foreach index $covered {
              dict unset uncovered $index
            }
          }
        }
      }
      incr line
    }
  }
  set lattice_count [llength $points]

  # GREEDY COVER
  # Candidates on every fourth row by height (a row cut into segments yields one row object a
  # segment, so the rows' order does not follow their height), 20 um apart. Open candidates are
  # taken first, closed ones only for targets that no open candidate reaches.
  set candidates {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if { int(round($y1 / ($y2 - $y1))) % 4 == 0 } {
      set y [expr { ($y1 + $y2) / 2 }]
      for { set x [expr { $x1 + 10 }] } { $x < $x2 - 10 } { set x [expr { $x + 20 }] } {
        lappend candidates [list $x $y [inside_box $x $y $closed]]
      }
    }
  }
  set candidates [lsort -real -index 1 $candidates]

  set closed_count 0
  foreach pass { 0 1 } {
    set usable {}
    foreach candidate $candidates {
      if { [lindex $candidate 2] <= $pass } {
        lappend usable $candidate
      }
    }
    set gains [dict create]
    set index 0
    foreach candidate $usable {
      set gain [llength [cover {*}[lrange $candidate 0 1]]]
      if { $gain > 0 } {
        dict set gains $index $gain
      }
      incr index
    }
    while { [dict size $uncovered] > 0 && [dict size $gains] > 0 } {
      set best -1
      set best_gain 0
      dict for { index gain } $gains {
        if { $gain > $best_gain || ($gain == $best_gain && $index < $best) } {
          set best $index
          set best_gain $gain
        }
      }
      lassign [lindex $usable $best] x y closed_point
      lappend points [list $x $y]
      incr closed_count $closed_point
      foreach index [cover $x $y] {
        dict unset uncovered $index
      }
      # Gains fall only for candidates near the new point.
      foreach index [dict keys $gains] {
        lassign [lindex $usable $index] cx cy
        if { abs($cx - $x) <= 2 * $reach && abs($cy - $y) <= 2 * $reach } {
          set gain [llength [cover $cx $cy]]
          if { $gain > 0 } {
            dict set gains $index $gain
          } else {
            dict unset gains $index
          }
        }
      }
    }
  }
  if { [dict size $uncovered] > 0 } {
    foreach index [lrange [dict keys $uncovered] 0 4] {
      utl::warn FLW 935 [format "Row point (%.1f, %.1f) um is out of reach" {*}[lindex $targets $index]]
    }
    utl::error FLW 931 "[dict size $uncovered] row points are out of reach of every spare group"
  }

  # GROUPS
  # Numbered by row, then column, so that every run names them alike.
  set points [lsort -real -index 1 [lsort -real -index 0 $points]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spares {}
  set tie_nets {}
  set group 0
  foreach point $points {
    lassign $point x y
    set name [format "%s%03d" $prefix $group]
    set masters $mix
    if { $group % 2 == 0 } {
      lappend masters $gate
    }

    # Cells and their inputs
    # Pins named in SPARE_HIGH go to the high tie, and pins named in SPARE_SPLICED are left for the
    # chain splice that follows.
    set cells {}
    set inputs {}
    set highs {}
    set counts [dict create]
    foreach master_name $masters {
      set kind [spare_kind $master_name]
      dict incr counts $kind
      set inst [odb::dbInst_create $block [$db findMaster $master_name] \
        "${name}_${kind}_[expr { [dict get $counts $kind] - 1 }]"]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set pin $kind:[[$iterm getMTerm] getName]
        if { $pin in $::env(SPARE_SPLICED) } {
          continue
        } elseif { $pin in $::env(SPARE_HIGH) } {
          lappend highs $iterm
        } else {
          lappend inputs $iterm
        }
      }
    }

    # Ties
    set ties {}
    for { set first 0 } { $first < [llength $inputs] } { incr first $tie_fanout } {
      set number [expr { $first / $tie_fanout }]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${name}_tielo_$number"]
      set net [odb::dbNet_create $block "${name}_lo_$number"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr { $first + $tie_fanout - 1 }]] {
        $iterm connect $net
      }
      lappend ties $tie
      lappend tie_nets $net
    }
    if { [llength $highs] > $tie_fanout } {
      utl::error FLW 934 "Spare group $name has [llength $highs] pins for its high tie"
    }
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tiehi_0"]
    set net [odb::dbNet_create $block "${name}_hi_0"]
    [$tie findITerm L_HI] connect $net
    foreach iterm $highs {
      $iterm connect $net
    }
    lappend ties $tie
    lappend tie_nets $net
    set cells [concat $ties $cells]

    # Cells in three rows around the point, a third of the width in each
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set span [expr { $width / 3 + 1 }]
    set lines [list 0 1 -1]
    set line 0
    set used 0
    set y_dbu [expr { round($y * $dbu) }]
    foreach inst $cells {
      set row [row_at $x [expr { $y + [lindex $lines $line] * $row_height / double($dbu) }]]
      if { $row == "" } {
        set row [row_at $x $y]
      }
      lassign $row row_x1 row_y1
      set left [expr { round($x * $dbu) - $span / 2 + $used }]
      set left [expr { round($row_x1 * $dbu) + (($left - round($row_x1 * $dbu)) / $site_width) * $site_width }]
      $inst setOrient [lindex $row 4]
      $inst setLocation $left [expr { round($row_y1 * $dbu) }]
      $inst setPlacementStatus PLACED
      incr used [[$inst getMaster] getWidth]
      if { $used >= $span && $line < 2 } {
        incr line
        set used 0
      }
    }

    # A closed point inside a fence joins the fence's group, or the legalizer moves it out.
    foreach fence $fences {
      lassign $fence x1 y1 x2 y2 region
      if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
        foreach inst $cells {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
    lappend spares {*}$cells
    incr group
  }

  # LEGALIZATION
  # Only the spares move: every other cell is locked for the legalizer and given back its status.
  set status [dict create]
  set spare_names [dict create]
  foreach inst $spares {
    dict set spare_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $spare_names [$inst getName]] } {
      dict set status [$inst getName] [$inst getPlacementStatus]
      if { [$inst isPlaced] } {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [dict exists $status [$inst getName]] } {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  global_connect

  # KEEP
  # Repair and buffer removal leave dont_touch cells and nets alone. Kinds in SPARE_FREE stay free,
  # since the tree builder stops on a dont_touch flop (ODB-0370) although the flop has no clock.
  set kept {}
  foreach inst $spares {
    if { [[$inst getMaster] getName] ni $::env(SPARE_FREE) } {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]

  # COVER AFTER LEGALIZATION
  set centre_sum [dict create]
  foreach inst $spares {
    regexp "^(${prefix}\\d+)_" [$inst getName] -> group_name
    set box [$inst getBBox]
    dict lappend centre_sum $group_name [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set centre_buckets [dict create]
  dict for { group_name coordinates } $centre_sum {
    set sum_x 0.0
    set sum_y 0.0
    foreach { cx cy } $coordinates {
      set sum_x [expr { $sum_x + $cx }]
      set sum_y [expr { $sum_y + $cy }]
    }
    set count [expr { [llength $coordinates] / 2 }]
    set centre [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    dict lappend centre_buckets [bucket_key {*}$centre] $centre
  }
  set radius2 [expr { $radius * $radius }]
  set far 0
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [$master isFiller] } {
      continue
    }
    set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
    set cell_area [expr { $cell_area + $area }]
    if { [dict exists $spare_names [$inst getName]] } {
      set spare_area [expr { $spare_area + $area }]
      continue
    }
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set near 0
    foreach key [near_keys $cx $cy] {
      if { [dict exists $centre_buckets $key] } {
        foreach centre [dict get $centre_buckets $key] {
          lassign $centre gx gy
          if { ($gx - $cx) * ($gx - $cx) + ($gy - $cy) * ($gy - $cy) <= $radius2 } {
            set near 1
            break
          }
        }
      }
      if { $near } {
        break
      }
    }
    if { !$near } {
      incr far
      if { $far <= 3 } {
        utl::warn FLW 934 [format "%s at (%.1f, %.1f) um is out of reach" [$inst getName] $cx $cy]
      }
    }
  }
  utl::info FLW 932 [format "Spares: %d groups (%d on the lattice, %d in closed boxes), %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    [llength $points] $lattice_count $closed_count [llength $spares] $spare_area [expr { 100 * $spare_area / $cell_area }] $cell_area]
  if { $far > 0 } {
    utl::error FLW 933 "$far cells lie over $radius um from every spare group's centre"
  }
}

::spare::insert
source $::env(SPARE_SCAN_TCL)
