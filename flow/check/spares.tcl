# SPARE CHECK
# Holds a final database to the plan's section Spare cells: complete groups under the naming rule,
# every spare input on a tie of its own group (or, for the pins that the plan splices, on the
# clock, scan enable and chain), every output open except the flop's Q into the chain, ties that
# serve their own group only with at most SPARE_TIE_FANOUT loads, every standard cell within
# SPARE_RADIUS of a complete group's centre, and the spare area within the plan's range.
# Settings come from the level's config.mk (SPARE_CHECK_CONFIG); the range from SPARE_AREA_MIN
# and SPARE_AREA_MAX, in percent of the standard-cell area.
set failures 0
proc fail { rule text } {
  global failures
  incr failures
  if { $failures <= 40 } {
    puts "FAIL $rule: $text"
  }
}

# SETTINGS
set settings [dict create]
set config [open $::env(SPARE_CHECK_CONFIG)]
set text [string map [list "\\\n" " "] [read $config]]
close $config
foreach line [split $text "\n"] {
  if { [regexp {^\s*(?:export\s+)?(SPARE_[A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name [regsub -all {\s+} $value " "]
  }
}
foreach name { SPARE_PREFIX SPARE_MIX SPARE_GATE SPARE_FREE SPARE_TIE_FANOUT SPARE_HIGH SPARE_SPLICED SPARE_SCAN_CLOCK SPARE_RADIUS } {
  if { ![dict exists $settings $name] } {
    puts "FAIL settings: $name is missing from $::env(SPARE_CHECK_CONFIG)"
    puts "SPARE CHECK FAIL: $::env(SPARE_CHECK_LEVEL)"
    exit 1
  }
}
set prefix [dict get $settings SPARE_PREFIX]
set mix [dict get $settings SPARE_MIX]
set gate [dict get $settings SPARE_GATE]
set tie_fanout [dict get $settings SPARE_TIE_FANOUT]
set high_pins [dict get $settings SPARE_HIGH]
set spliced_pins [dict get $settings SPARE_SPLICED]
set scan_clock [dict get $settings SPARE_SCAN_CLOCK]
set radius [dict get $settings SPARE_RADIUS]
set flop_kinds {}
foreach master [dict get $settings SPARE_FREE] {
  lappend flop_kinds [regsub {_\d+$} [regsub {^sg13g2_} $master {}] {}]
}
set scan_enable $::env(SPARE_SCAN_ENABLE)
set clock_gates { sg13g2_lgcp_1 sg13g2_slgcp_1 }
set gated_flops 0
set area_min $::env(SPARE_AREA_MIN)
set area_max $::env(SPARE_AREA_MAX)

proc kind_of { master } {
  regsub {^sg13g2_} $master {} kind
  regsub {_\d+$} $kind {} kind
  return $kind
}

read_db $::env(SPARE_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre { inst } {
  global dbu
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# The port at the root of a net, through buffers and clock gates (pins A and CLK), or "".
proc root_port { net } {
  set seen 0
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    if { [incr seen] > 64 } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in { CLK A } } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  if { $net == "NULL" } {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The clock gate that a clock net is behind, through buffers, or "".
proc gate_behind { net } {
  for { set seen 0 } { $seen < 64 && $net != "NULL" && [llength [$net getBTerms]] == 0 } { incr seen } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] in $::clock_gates } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A buffer or delay cell: one signal input A and one output X.
proc is_buffer { inst } {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs [[$iterm getMTerm] getName]
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  return [expr { $inputs == "A" && $outputs == "X" }]
}

# The driver of a net behind buffers, as "port NAME", "pin INST/PIN" or "".
proc source_behind_buffers { net } {
  set seen 0
  while { $net != "NULL" } {
    if { [incr seen] > 64 } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_buffer $inst] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return "pin [$inst getName]/[[$driver getMTerm] getName]"
  }
  return ""
}

# GROUPS
set groups [dict create]
set spare_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match "${prefix}*" $name] } {
    continue
  }
  if { ![regexp "^${prefix}(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> number kind index] } {
    fail names "$name does not follow ${prefix}NNN_KIND_K"
    continue
  }
  set master [[$inst getMaster] getName]
  if { [kind_of $master] != $kind } {
    fail names "$name is a $master"
  }
  set group [scan $number %d]
  dict lappend groups $group $inst
  dict set spare_names $name $group
}
set group_count [dict size $groups]
if { $group_count == 0 } {
  fail groups "no spare group named ${prefix}NNN"
}
set last [expr { $group_count ? [tcl::mathfunc::max {*}[dict keys $groups]] : -1 }]
for { set group 0 } { $group <= $last } { incr group } {
  if { ![dict exists $groups $group] } {
    fail groups/numbering "group [format %03d $group] is missing from ${prefix}000 to ${prefix}[format %03d $last]"
  }
}

# The kinds of a complete group, and the tie count that its low inputs need.
proc expected_kinds { group } {
  global mix gate
  set kinds [dict create]
  set masters $mix
  if { $group % 2 == 0 } {
    lappend masters $gate
  }
  foreach master $masters {
    dict incr kinds [kind_of $master]
  }
  return $kinds
}

set complete {}
set centres {}
set spare_area 0.0
dict for { group insts } $groups {
  set label [format "%s%03d" $prefix $group]
  set found [dict create]
  foreach inst $insts {
    dict incr found [kind_of [[$inst getMaster] getName]]
  }
  set ok 1
  set low_inputs 0
  dict for { kind count } [expected_kinds $group] {
    set have [expr { [dict exists $found $kind] ? [dict get $found $kind] : 0 }]
    if { $have != $count } {
      fail groups/complete "$label has $have $kind, the plan gives $count"
      set ok 0
    }
  }
  dict for { kind count } $found {
    if { ![dict exists [expected_kinds $group] $kind] && $kind ni { tielo tiehi } } {
      fail groups/complete "$label has $count $kind, which the plan's mix does not hold"
      set ok 0
    }
  }
  foreach inst $insts {
    set kind [kind_of [[$inst getMaster] getName]]
    if { $kind in { tielo tiehi } } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && "$kind:[[$iterm getMTerm] getName]" ni $high_pins
           && "$kind:[[$iterm getMTerm] getName]" ni $spliced_pins } {
        incr low_inputs
      }
    }
  }
  set lows [expr { [dict exists $found tielo] ? [dict get $found tielo] : 0 }]
  set highs [expr { [dict exists $found tiehi] ? [dict get $found tiehi] : 0 }]
  set need [expr { ($low_inputs + $tie_fanout - 1) / $tie_fanout }]
  if { $lows != $need || $highs != 1 } {
    fail groups/ties "$label has $lows low and $highs high ties, the plan gives $need and 1"
    set ok 0
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    set master [$inst getMaster]
    set spare_area [expr { $spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
    if { ![$inst isPlaced] } {
      fail groups/placed "[$inst getName] is not placed"
      set ok 0
    }
  }
  if { $ok } {
    lappend complete $group
    lappend centres [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }] $label]
  }
}

# TIES
# A tie drives spares of its own group only, at most SPARE_TIE_FANOUT of them, and nothing else.
dict for { group insts } $groups {
  set label [format "%s%03d" $prefix $group]
  foreach inst $insts {
    set kind [kind_of [[$inst getMaster] getName]]
    if { $kind ni { tielo tiehi } } {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    set net [$output getNet]
    if { $net == "NULL" } {
      fail ties "[$inst getName] drives no net"
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      fail ties "[$inst getName] drives the port [[lindex [$net getBTerms] 0] getName]"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { $iterm eq $output || ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set load [[$iterm getInst] getName]
      if { ![dict exists $spare_names $load] } {
        fail ties "[$inst getName] drives the logic pin $load/[[$iterm getMTerm] getName]"
      } elseif { [dict get $spare_names $load] != $group } {
        fail ties "[$inst getName] of $label drives $load of another group"
      }
    }
    if { $loads > $tie_fanout } {
      fail ties "[$inst getName] drives $loads inputs, over $tie_fanout"
    }
  }
}

# INPUTS AND OUTPUTS
set flops 0
dict for { group insts } $groups {
  set label [format "%s%03d" $prefix $group]
  foreach inst $insts {
    set name [$inst getName]
    set kind [kind_of [[$inst getMaster] getName]]
    if { $kind in { tielo tiehi } } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [$iterm isInputSignal] } {
        if { $net == "NULL" } {
          fail inputs "$name/$pin is open"
          continue
        }
        if { "$kind:$pin" in $spliced_pins } {
          switch $pin {
            CLK {
              if { [gate_behind $net] != "" } {
                incr gated_flops
              }
              if { [root_port $net] != $scan_clock } {
                fail inputs "$name/CLK is not on the $scan_clock tree (net [$net getName])"
              }
            }
            SCE {
              if { [root_port $net] != $scan_enable } {
                fail inputs "$name/SCE is not on $scan_enable (net [$net getName])"
              }
            }
            SCD {
              set source [source_behind_buffers $net]
              if { ![regexp {^port } $source] && ![regexp {/Q$} $source] } {
                fail inputs "$name/SCD is not in a chain (net [$net getName], from '$source')"
              }
            }
            default {
              fail inputs "$name/$pin is spliced, which the check does not know"
            }
          }
          continue
        }
        set tie [expr { "$kind:$pin" in $high_pins ? "tiehi" : "tielo" }]
        set driver [$net getFirstOutput]
        if { $driver == "NULL" || [llength [$net getBTerms]] > 0 } {
          fail inputs "$name/$pin is on [$net getName], which no tie of $label drives"
          continue
        }
        set driver_name [[$driver getInst] getName]
        if { ![regexp "^${label}_${tie}_\\d+\$" $driver_name] } {
          fail inputs "$name/$pin is on [$net getName] from $driver_name, not on a $tie of $label"
        }
      } elseif { [$iterm isOutputSignal] } {
        if { $net == "NULL" } {
          continue
        }
        set others {}
        foreach load [$net getITerms] {
          if { $load ne $iterm } {
            lappend others $load
          }
        }
        if { $kind in $flop_kinds && $pin == "Q" } {
          # The flop's Q feeds the scan data of the chain's next flop, a partition's scan input
          # or a scan output, only, directly or through repeaters (buffers A to X, any fanout).
          incr flops
          set pending [list $net]
          set visited [dict create]
          set ends 0
          while { [llength $pending] > 0 } {
            set here [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if { [dict exists $visited [$here getName]] || [dict size $visited] > 64 } {
              continue
            }
            dict set visited [$here getName] 1
            foreach bterm [$here getBTerms] {
              incr ends
              if { ![string match "scan_out*" [$bterm getName]] } {
                fail outputs "$name/Q drives the port [$bterm getName]"
              }
            }
            foreach load [$here getITerms] {
              if { ![$load isInputSignal] } {
                continue
              }
              set load_inst [$load getInst]
              set load_pin [[$load getMTerm] getName]
              if { [is_buffer $load_inst] } {
                set out [[$load_inst findITerm X] getNet]
                if { $out == "NULL" } {
                  fail outputs "$name/Q ends at the open repeater [$load_inst getName]"
                } else {
                  lappend pending $out
                }
                continue
              }
              incr ends
              if { $load_pin == "SCD" || ([[$load_inst getMaster] isBlock] && [string match "scan_in*" $load_pin]) } {
                continue
              }
              fail outputs "$name/Q drives [$load_inst getName]/$load_pin, not a scan input"
            }
          }
          if { [dict size $visited] > 64 } {
            fail outputs "$name/Q: over 64 repeater nets behind it"
          }
          if { $ends == 0 } {
            fail outputs "$name/Q ends the chain nowhere"
          }
        } elseif { [llength $others] > 0 || [llength [$net getBTerms]] > 0 } {
          fail outputs "$name/$pin is not open: [$net getName] has [llength $others] pins and [llength [$net getBTerms]] ports"
        }
      }
    }
  }
}

# COVER
# Every logic cell that is not a spare lies within SPARE_RADIUS of a complete group's centre.
set buckets [dict create]
foreach entry $centres {
  lassign $entry x y
  dict lappend buckets "[expr { int(floor($x / $radius)) }],[expr { int(floor($y / $radius)) }]" $entry
}
set cell_area 0.0
set cells 0
set far 0
set farthest 0.0
set radius2 [expr { $radius * $radius }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master isFiller] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [dict exists $spare_names [$inst getName]] } {
    continue
  }
  # Physical cells (antenna diodes, taps, decaps) have no signal output and need no spare.
  set logic 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set logic 1
      break
    }
  }
  if { !$logic } {
    continue
  }
  incr cells
  lassign [centre $inst] x y
  set column [expr { int(floor($x / $radius)) }]
  set line [expr { int(floor($y / $radius)) }]
  set best 1e18
  foreach dx { -1 0 1 } {
    foreach dy { -1 0 1 } {
      set key "[expr { $column + $dx }],[expr { $line + $dy }]"
      if { [dict exists $buckets $key] } {
        foreach entry [dict get $buckets $key] {
          lassign $entry gx gy
          set d2 [expr { ($gx - $x) * ($gx - $x) + ($gy - $y) * ($gy - $y) }]
          if { $d2 < $best } {
            set best $d2
          }
        }
      }
    }
  }
  if { $best > $radius2 } {
    incr far
    if { $far <= 5 } {
      set reach [expr { $best < 1e17 ? [format "%.1f um" [expr { sqrt($best) }]] : "over [expr { 2 * $radius }] um" }]
      fail cover [format "%s at (%.1f, %.1f) um is %s from the nearest complete group" [$inst getName] $x $y $reach]
    }
  } elseif { sqrt($best) > $farthest } {
    set farthest [expr { sqrt($best) }]
  }
}
if { $far > 5 } {
  fail cover "$far cells in all lie over $radius um from every complete group"
}

# AREA
set share [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0 }]
if { $share < $area_min || $share > $area_max } {
  fail area [format "spares take %.2f%% of the standard-cell area, outside %.1f%% to %.1f%%" $share $area_min $area_max]
}

puts [format "spares: %d groups (%d complete), %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells; %d flops in the chain (%d behind a clock gate); %d logic cells, the farthest %.1f um from a group (radius %s um)" \
  $group_count [llength $complete] [dict size $spare_names] $spare_area $share $cell_area $flops $gated_flops $cells $farthest $radius]
if { $failures > 0 } {
  puts "SPARE CHECK FAIL: $::env(SPARE_CHECK_LEVEL), $failures findings"
  exit 1
}
puts "SPARE CHECK PASS: $::env(SPARE_CHECK_LEVEL)"
