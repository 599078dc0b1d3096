# SPARE FLOPS ON CLOCK AND CHAIN
# A flop whose clock pin is tied is an unclocked register to static timing, which the sign-off's
# constrained check refuses, and a scan flop outside every chain fails the scan checks. Each spare
# flop is therefore spliced into the chain just ahead of the nearest chained flop of
# SPARE_SCAN_CLOCK, and takes that flop's clock and scan enable nets. Its D stays on the low tie
# and its RESET_B stays on the high tie, because a flop held in reset breaks the shift.
namespace eval ::spare_scan {
  variable block
}

proc ::spare_scan::root_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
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

proc ::spare_scan::splice { } {
  variable block
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  set clock $::env(SPARE_SCAN_CLOCK)

  # CHAINED FLOPS OF THE CLOCK
  set chained {}
  foreach inst [$block getInsts] {
    if { [string match "${prefix}*" [$inst getName]] } {
      continue
    }
    set scan_data [$inst findITerm SCD]
    set clock_pin [$inst findITerm CLK]
    if { $scan_data == "NULL" || $clock_pin == "NULL" || [$scan_data getNet] == "NULL" } {
      continue
    }
    set source [[$scan_data getNet] getFirstOutput]
    set from_port [expr { [llength [[$scan_data getNet] getBTerms]] > 0 }]
    if { !$from_port && ($source == "NULL" || [[$source getMTerm] getName] != "Q") } {
      continue
    }
    if { [root_port $clock_pin] != $clock } {
      continue
    }
    set box [$inst getBBox]
    lappend chained [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] $inst]
  }
  if { [llength $chained] == 0 } {
    utl::error FLW 940 "No chained flop of $clock to splice spare flops into"
  }

  # SPLICE
  set taken [dict create]
  set count 0
  foreach flop [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
    if { ![regexp "^(${prefix}\\d+)_sdfrbpq_\\d+$" $flop -> group] } {
      continue
    }
    set inst [$block findInst $flop]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set best ""
    set best_distance 0
    foreach entry $chained {
      lassign $entry cx cy candidate
      if { [dict exists $taken [$candidate getName]] } {
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $candidate
        set best_distance $distance
      }
    }
    dict set taken [$best getName] 1

    set high [$block findNet "${group}_hi_0"]
    if { $high == "NULL" } {
      utl::error FLW 941 "Spare group $group has no high tie net"
    }
    set previous [[$best findITerm SCD] getNet]
    set link [odb::dbNet_create $block "${flop}_scan"]
    foreach pin { SCD SCE CLK } {
      [$inst findITerm $pin] disconnect
    }
    [$best findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    [$inst findITerm Q] connect $link
    [$best findITerm SCD] connect $link
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    incr count
    utl::info FLW 942 [format "%s spliced ahead of %s, %.1f um away" $flop [$best getName] $best_distance]
  }
  utl::info FLW 943 "$count spare flops on $clock and its chain"
}

::spare_scan::splice
