read_db $::env(FIGURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FIGURE_OUT) w]

proc um { value } {
  global dbu
  return [format %.2f [expr { $value / double($dbu) }]]
}

proc box { rect } {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

proc size { rect } {
  return "[um [expr { [$rect xMax] - [$rect xMin] }]] x [um [expr { [$rect yMax] - [$rect yMin] }]]"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "DIE [box $die] size [size $die]"
puts $out "CORE [box $core] inset [um [expr { [$core xMin] - [$die xMin] }]] [um [expr { [$core yMin] - [$die yMin] }]]"

set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
if { [llength $rows] } {
  set x1 [tcl::mathfunc::min {*}[lmap row $rows { $row xMin }]]
  set y1 [tcl::mathfunc::min {*}[lmap row $rows { $row yMin }]]
  set x2 [tcl::mathfunc::max {*}[lmap row $rows { $row xMax }]]
  set y2 [tcl::mathfunc::max {*}[lmap row $rows { $row yMax }]]
  puts $out "ROWS [llength $rows] span [um $x1] [um $y1] [um $x2] [um $y2]"
}

# MACROS AND PARTITIONS
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks $inst
    set halo [$inst getHalo]
    set margin [expr { $halo == "NULL" ? "none" : [box $halo] }]
    puts $out "BLOCK [$inst getName] [[$inst getMaster] getName] [$inst getOrient] origin [box [$inst getBBox]] halo $margin"
  }
}

# The middle strip lies between the rows of partitions, the channel between their columns.
if { [llength $blocks] == 4 && [[[lindex $blocks 0] getMaster] getName] == "deq_port" } {
  set xs [lsort -integer -unique [lmap inst $blocks { [$inst getBBox] xMin }]]
  set ys [lsort -integer -unique [lmap inst $blocks { [$inst getBBox] yMin }]]
  set width [[[lindex $blocks 0] getBBox] getDX]
  set height [[[lindex $blocks 0] getBBox] getDY]
  set west_edge [expr { [lindex $xs 0] + $width }]
  set south_edge [expr { [lindex $ys 0] + $height }]
  puts $out "STRIP y [um $south_edge] [um [lindex $ys 1]] height [um [expr { [lindex $ys 1] - $south_edge }]]"
  puts $out "CHANNEL x [um $west_edge] [um [lindex $xs 1]] width [um [expr { [lindex $xs 1] - $west_edge }]]"
  puts $out "SIDES west [um [expr { [lindex $xs 0] - [$die xMin] }]] east [um [expr { [$die xMax] - [lindex $xs 1] - $width }]]"
  puts $out "MARGINS south [um [expr { [lindex $ys 0] - [$die yMin] }]] north [um [expr { [$die yMax] - [lindex $ys 1] - $height }]]"
}

# BLOCKAGES AND FENCES
foreach blockage [$block getBlockages] {
  set rect [$blockage getBBox]
  set kind [expr { [$blockage isSoft] ? "soft" : "hard" }]
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    set kind "partial [$blockage getMaxDensity]%"
  }
  puts $out "BLOCKAGE $kind [box $rect] size [size $rect]"
}
foreach region [$block getRegions] {
  foreach rect [$region getBoundaries] {
    puts $out "REGION [$region getName] [$region getRegionType] [box $rect] size [size $rect]"
  }
}

# SUPPLY STRAPS
# Straps of each supply net on the named layer, one line per strap, merged along their length.
set strap_layer $::env(FIGURE_STRAP_LAYER)
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != $strap_layer } {
        continue
      }
      set vertical [expr { [$wire getDY] > [$wire getDX] }]
      if { $vertical } {
        set key [list v [$wire xMin] [$wire xMax]]
        set span [list [$wire yMin] [$wire yMax]]
      } else {
        set key [list h [$wire yMin] [$wire yMax]]
        set span [list [$wire xMin] [$wire xMax]]
      }
      if { [dict exists $straps $key] } {
        lassign [dict get $straps $key] low high
        set span [list [expr { min($low, [lindex $span 0]) }] [expr { max($high, [lindex $span 1]) }]]
      }
      dict set straps $key $span
    }
  }
  if { [dict size $straps] } {
    puts $out "STRAPS [$net getName] $strap_layer [dict size $straps]"
  }
  foreach key [lsort -index 1 -integer [dict keys $straps]] {
    lassign $key direction low high
    lassign [dict get $straps $key] start end
    puts $out "STRAP [$net getName] $strap_layer $direction at [um [expr { ($low + $high) / 2 }]] width [um [expr { $high - $low }]] from [um $start] to [um $end]"
  }
}

# SIGNAL PINS
# Each group is a label and its name patterns, as in FIGURE_PIN_GROUPS. A pin's edge is the die
# edge nearest its centre, and pins are listed along that edge.
proc edge_of { x y } {
  global die
  set distances [list west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set nearest ""
  foreach { edge distance } $distances {
    if { $nearest == "" || $distance < $least } {
      set nearest $edge
      set least $distance
    }
  }
  return $nearest
}

set pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set rect [$bterm getBBox]
  set x [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
  set y [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
  set layer none
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  set edge [edge_of $x $y]
  set along [expr { $edge in { north south } ? $x : $y }]
  lappend pins [list [$bterm getName] [$bterm getIoType] $edge $layer $along $x $y [um [$rect dx]] [um [$rect dy]]]
}
puts $out "PINS [llength $pins] inputs [llength [lsearch -all -index 1 $pins INPUT]] outputs [llength [lsearch -all -index 1 $pins OUTPUT]]"

set claimed [dict create]
set spans {}
foreach { label patterns } $::env(FIGURE_PIN_GROUPS) {
  set members {}
  foreach pin $pins {
    set name [lindex $pin 0]
    if { [dict exists $claimed $name] } {
      continue
    }
    foreach pattern $patterns {
      if { $pattern == $name || [string match $pattern $name] } {
        lappend members $pin
        dict set claimed $name 1
        break
      }
    }
  }
  if { [llength $members] == 0 } {
    puts $out "GROUP $label none"
    continue
  }
  set members [lsort -real -index 4 $members]
  set edges [lsort -unique [lmap pin $members { lindex $pin 2 }]]
  set layers [lsort -unique [lmap pin $members { lindex $pin 3 }]]
  set sizes [lsort -unique [lmap pin $members { list [lindex $pin 7] [lindex $pin 8] }]]
  set steps [dict create]
  for { set i 1 } { $i < [llength $members] } { incr i } {
    dict incr steps [um [expr { [lindex $members $i 4] - [lindex $members [expr { $i - 1 }] 4] }]]
  }
  set first [lindex $members 0 4]
  set last [lindex $members end 4]
  puts $out "GROUP $label [llength $members] edge $edges layers $layers sizes $sizes from [um $first] to [um $last] first [lindex $members 0 0] last [lindex $members end 0] steps $steps"
  lappend spans [list $label $edges $first $last]
}
set ungrouped {}
foreach pin $pins {
  if { ![dict exists $claimed [lindex $pin 0]] } {
    lappend ungrouped [lindex $pin 0]
  }
}
if { [llength $ungrouped] } {
  puts $out "UNGROUPED [llength $ungrouped] [lrange $ungrouped 0 9]"
}

# Distance between neighbouring groups on one edge, from the last pin of one to the first of the next.
set spans [lsort -real -index 2 $spans]
for { set i 1 } { $i < [llength $spans] } { incr i } {
  lassign [lindex $spans [expr { $i - 1 }]] before before_edges before_first before_last
  lassign [lindex $spans $i] after after_edges after_first after_last
  if { $before_edges == $after_edges && [llength $before_edges] == 1 } {
    puts $out "BETWEEN $before $after [um [expr { $after_first - $before_last }]]"
  }
}

# FLOPS AND THEIR CHAIN NEIGHBOURS
# The scan flop that feeds each named flop's scan input and the one that its output feeds, through
# buffers and inverters, with their distances from it along x and y.
proc plain { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc origin { inst } {
  return [$inst getLocation]
}

proc distance { a b } {
  lassign [origin $a] ax ay
  lassign [origin $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc scan_before { inst } {
  set iterm [$inst findITerm SCD]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      return NULL
    }
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set cell [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$cell getMaster] getName]] } {
      return $cell
    }
    set iterm [$cell findITerm A]
  }
  return NULL
}

proc scan_after { inst } {
  set q [$inst findITerm Q]
  if { $q == "NULL" || [$q getNet] == "NULL" } {
    return NULL
  }
  set nets [list [$q getNet]]
  for { set depth 0 } { $depth < 32 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin == "SCD" } {
          return $cell
        }
        if { $pin == "A" && [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$cell getMaster] getName]] } {
          foreach output [$cell getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

if { [info exists ::env(FIGURE_FLOPS)] } {
  foreach pattern $::env(FIGURE_FLOPS) {
    foreach inst [$block getInsts] {
      if { ![string match $pattern [plain $inst]] || [$inst findITerm SCD] == "NULL" } {
        continue
      }
      lassign [origin $inst] x y
      set line "FLOP [plain $inst] at [um $x] [um $y]"
      foreach side { before after } {
        set other [scan_$side $inst]
        if { $other == "NULL" } {
          append line " $side none"
        } else {
          append line " $side [plain $other] [um [distance $inst $other]]"
        }
      }
      puts $out $line
    }
  }
}
close $out
puts "FLOORPLAN FIGURES written to $::env(FIGURE_OUT)"
