# BAD INPUTS OF THE SPARE CHECK
# SPOIL_MODE = logic: the first input of the named spare (SPOIL_SPARE) moves from its tie to the
# output net of the nearest logic cell. SPOIL_MODE = group: the group that alone covers the most
# standard cells (within SPOIL_RADIUS of its centre and of no other) is removed with its tie nets.
# SPOIL_MODE = chain: the nearest logic buffer to the named spare flop (SPOIL_SPARE) moves its input
# onto the flop's Q net, so that the chain net reaches logic through a repeater.
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPOIL_PREFIX)
proc centre { inst } {
  global dbu
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
if { $::env(SPOIL_MODE) == "logic" } {
  set spare [$block findInst $::env(SPOIL_SPARE)]
  if { $spare == "NULL" } {
    utl::error FLW 960 "No spare $::env(SPOIL_SPARE)"
  }
  lassign [centre $spare] sx sy
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if { [string match "${prefix}*" [$inst getName]] || ![[$inst getMaster] isCore] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"
           && ![string match "*tie*" [[$inst getMaster] getName]] } {
        lassign [centre $inst] x y
        set distance [expr { abs($x - $sx) + abs($y - $sy) }]
        if { $distance < $best_distance } {
          set best [$iterm getNet]
          set best_distance $distance
        }
      }
    }
  }
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $best
      puts "spoiled: [$spare getName]/[[$iterm getMTerm] getName] moved to the logic net [$best getName]"
      break
    }
  }
} elseif { $::env(SPOIL_MODE) == "chain" } {
  set spare [$block findInst $::env(SPOIL_SPARE)]
  if { $spare == "NULL" || [$spare findITerm Q] == "NULL" || [[$spare findITerm Q] getNet] == "NULL" } {
    utl::error FLW 962 "No spare flop $::env(SPOIL_SPARE) with a Q net"
  }
  set chain [[$spare findITerm Q] getNet]
  lassign [centre $spare] sx sy
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if { [string match "${prefix}*" [$inst getName]] || ![[$inst getMaster] isCore] } {
      continue
    }
    set a [$inst findITerm A]
    set x [$inst findITerm X]
    if { $a == "NULL" || $x == "NULL" || [llength [$inst getITerms]] != 4 || [$a getNet] == "NULL"
         || [$x getNet] == "NULL" || [[$a getNet] getSigType] != "SIGNAL" } {
      continue
    }
    lassign [centre $inst] ix iy
    set distance [expr { abs($ix - $sx) + abs($iy - $sy) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 963 "No logic buffer to hang on [$chain getName]"
  }
  $chain setDoNotTouch 0
  set a [$best findITerm A]
  $a disconnect
  $a connect $chain
  puts "spoiled: [$best getName]/A moved onto [$spare getName]'s chain net [$chain getName]"
} else {
  set radius $::env(SPOIL_RADIUS)
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [regexp "^(${prefix}\\d+)_" [$inst getName] -> group] } {
      dict lappend groups $group $inst
    }
  }
  set centres [dict create]
  dict for { group insts } $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
      lassign [centre $inst] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    dict set centres $group [list [expr { $sx / [llength $insts] }] [expr { $sy / [llength $insts] }]]
  }
  set alone [dict create]
  foreach inst [$block getInsts] {
    if { [string match "${prefix}*" [$inst getName]] || ![[$inst getMaster] isCore] || [[$inst getMaster] isFiller] } {
      continue
    }
    lassign [centre $inst] x y
    set near {}
    dict for { group point } $centres {
      lassign $point gx gy
      if { ($gx - $x) * ($gx - $x) + ($gy - $y) * ($gy - $y) <= $radius * $radius } {
        lappend near $group
      }
    }
    if { [llength $near] == 1 } {
      dict incr alone [lindex $near 0]
    }
  }
  set victim ""
  set most 0
  dict for { group count } $alone {
    if { $count > $most } {
      set victim $group
      set most $count
    }
  }
  if { $victim == "" } {
    utl::error FLW 961 "No group covers a cell alone"
  }
  set nets {}
  foreach inst [dict get $groups $victim] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [string match "${victim}_*" [[$iterm getNet] getName]] } {
        lappend nets [$iterm getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach inst [dict get $groups $victim] {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst [dict get $groups $victim] {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "spoiled: $victim removed ([llength [dict get $groups $victim]] cells), the only group within $radius um of $most cells"
}
write_db $::env(SPOIL_OUT)
