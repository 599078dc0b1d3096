read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set limit 60.0

proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

# PARTITIONS AND CELLS
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend partitions $inst
  } elseif { [$master isCore] && ![$master isFiller] } {
    lappend cells [$inst getBBox]
  }
}
if { [llength $partitions] == 0 } {
  puts "CHANNELS FAIL: no partition in $::env(CHANNEL_ODB)"
  exit 1
}

# GAPS
# Each side of a partition faces the nearest partition that shares part of that side, or else the
# die edge. The gap is the box between them, as long as the part they share.
set direction [dict create east 1 west -1 north 1 south -1]
set gaps [dict create]
foreach inst $partitions {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set own [dict create east $x2 west $x1 north $y2 south $y1]
  set faces [dict create \
    east [list [$die xMax] "die edge" $y1 $y2] west [list [$die xMin] "die edge" $y1 $y2] \
    north [list [$die yMax] "die edge" $x1 $x2] south [list [$die yMin] "die edge" $x1 $x2]]
  foreach other $partitions {
    if { $other == $inst } {
      continue
    }
    set next [$other getBBox]
    set rows [list [expr { max($y1, [$next yMin]) }] [expr { min($y2, [$next yMax]) }]]
    set columns [list [expr { max($x1, [$next xMin]) }] [expr { min($x2, [$next xMax]) }]]
    foreach { side edge low high } [list east [$next xMin] {*}$rows west [$next xMax] {*}$rows \
      north [$next yMin] {*}$columns south [$next yMax] {*}$columns] {
      set sign [dict get $direction $side]
      set distance [expr { $sign * ($edge - [dict get $own $side]) }]
      set current [expr { $sign * ([lindex [dict get $faces $side] 0] - [dict get $own $side]) }]
      if { $low < $high && $distance >= 0 && $distance < $current } {
        dict set faces $side [list $edge [$other getName] $low $high]
      }
    }
  }
  foreach side { east west north south } {
    lassign [dict get $faces $side] edge other low high
    set pair [lsort [list [$inst getName] $other]]
    if { [dict exists $gaps $pair] } {
      continue
    }
    set near [dict get $own $side]
    if { $side in { east west } } {
      set gap [list [expr { min($near, $edge) }] $low [expr { max($near, $edge) }] $high]
    } else {
      set gap [list $low [expr { min($near, $edge) }] $high [expr { max($near, $edge) }]]
    }
    set key [expr { $other == "die edge" ? [list [$inst getName] $side] : $pair }]
    dict set gaps $key [list [$inst getName] $side $other $gap]
  }
}

# WIDTHS
# A gap that holds no standard cell is a plain channel.
set failures 0
set plain 0
dict for { key found } $gaps {
  lassign $found inst side other gap
  lassign $gap x1 y1 x2 y2
  set width [um [expr { $side in {east west} ? $x2 - $x1 : $y2 - $y1 }]]
  set inside 0
  foreach cell $cells {
    if { [$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2 } {
      incr inside
    }
  }
  if { $inside > 0 } {
    puts [format "PASS %s %s to %s: %.2f um, %d cells" $inst $side $other $width $inside]
    continue
  }
  incr plain
  if { $width > $limit + 0.005 } {
    puts [format "FAIL %s %s to %s: plain channel %.2f um, over %.0f um" $inst $side $other $width $limit]
    incr failures
  } else {
    puts [format "PASS %s %s to %s: plain channel %.2f um" $inst $side $other $width]
  }
}

if { $failures } {
  puts "CHANNELS FAIL: $failures of $plain plain channels over $limit um"
  exit 1
}
puts "CHANNELS PASS: $plain plain channels, none over $limit um"
