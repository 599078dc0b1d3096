source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_patch.rpt w]

# START STATE
# Each net's wiring is summed up before the patch, so that the record can tell which nets the
# router changed besides the touched ones.
proc wire_key { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return none
  }
  set key [$wire length]
  for { set index 0 } { $index < [$wire length] } { incr index } {
    append key " [$wire getOpcode $index]:[$wire getData $index]"
  }
  return $key
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_key $net]
}
set original_instances [$block getInsts]
set original_status [dict create]
foreach inst $original_instances {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# EDITS
# The generated patch calls these. A name that the database lacks stops the stage.
set new_insts {}
set touched [dict create]
set released {}
set clock_buddies [dict create]
set reconnected 0

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 960 "ECO patch names instance $name, which the database lacks"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 961 "ECO patch names pin $pin of [$inst getName], which its master lacks"
  }
  return $iterm
}

proc patch_net { kind args } {
  switch $kind {
    iterm {
      set net [[find_iterm [find_inst [lindex $args 0]] [lindex $args 1]] getNet]
      if { $net == "NULL" } {
        utl::error FLW 962 "pin [lindex $args 0]/[lindex $args 1] of the patch has no net"
      }
    }
    bterm {
      set bterm [$::block findBTerm [lindex $args 0]]
      if { $bterm == "NULL" } {
        utl::error FLW 963 "ECO patch names port [lindex $args 0], which the database lacks"
      }
      set net [$bterm getNet]
    }
    net {
      set net [$::block findNet [lindex $args 0]]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $::block [lindex $args 0]]
        $net setSigType SIGNAL
      }
    }
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc eco_inst { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 964 "ECO patch needs cell $master_name, which the kit lacks"
  }
  if { [$::block findInst $name] != "NULL" } {
    utl::error FLW 965 "ECO patch adds $name, which the database already holds"
  }
  lappend ::new_insts [odb::dbInst_create $::block $master $name]
}

proc eco_connect { inst_name pin kind args } {
  set net [patch_net $kind {*}$args]
  [find_iterm [find_inst $inst_name] $pin] connect $net
}

proc eco_reconnect { inst_name pin kind args } {
  set iterm [find_iterm [find_inst $inst_name] $pin]
  set old [$iterm getNet]
  set net [patch_net $kind {*}$args]
  if { $old != "NULL" } {
    dict set ::touched [$old getName] 1
    lappend ::released [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  incr ::reconnected
}

proc eco_clock { inst_name pin buddies } {
  dict set ::clock_buddies $inst_name [list $pin $buddies]
}

source $::env(ECO_PATCH)

# DEAD LOGIC
# A net that the patch left without a load loses its driver, back through the old cone, as long
# as the driver is combinational. Antenna diodes on such a net go with it.
proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]] } {
      lappend result $iterm
    }
  }
  return $result
}

set removed {}
set sequential {^(sg13g2_s?dfrbpq|sg13g2_s?lgcp|sg13g2_dllrq|RM_|deq_port)}
while { [llength $released] > 0 } {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if { $net == "NULL" } {
    continue
  }
  if { [llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0 || [$net isSpecial] } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  set gone {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] } {
      lappend gone $inst
    }
  }
  foreach inst $drivers {
    if { [regexp $sequential [[$inst getMaster] getName]] } {
      utl::warn FLW 966 "[$inst getName] drives only the removed logic and is kept"
      set gone {}
      break
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend released [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend gone $inst
  }
  foreach inst $gone {
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  if { [llength $drivers] > 0 && [llength $gone] > 0 } {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# A new cell starts at the mean of the pins that it connects to, which the new cells among them
# reach over a few rounds; the placer then legalizes only the new cells.
proc pin_xy { iterm } {
  set inst [$iterm getInst]
  if { [$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED" } {
    if { ![dict exists $::placed_at [$inst getName]] } {
      return {}
    }
    return [dict get $::placed_at [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_at [dict create]
for { set round 0 } { $round < 12 } { incr round } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] == $inst } {
          continue
        }
        set xy [pin_xy $other]
        if { $xy != {} } {
          lappend xs [lindex $xy 0]
          lappend ys [lindex $xy 1]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if { [llength $xs] > 0 } {
      dict set placed_at [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $placed_at [$inst getName]] } {
    utl::error FLW 967 "new cell [$inst getName] connects to nothing placed"
  }
  lassign [dict get $placed_at [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The scan enable comes from the nearest enable net with room for one more load, and on the
# buddy's net whenever it has room.
proc nearest_scan_enable { x y preferred } {
  if { [llength [loads $preferred]] < 8 } {
    return $preferred
  }
  set best {}
  set best_distance 0
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm SCE]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [$iterm getNet] == $preferred } {
      continue
    }
    if { [llength [loads [$iterm getNet]]] >= 8 } {
      continue
    }
    set source [$iterm getNet]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if { $best == {} || $distance < $best_distance } {
      set best $source
      set best_distance $distance
    }
  }
  if { $best == {} } {
    utl::error FLW 973 "no scan enable net has room for another load"
  }
  return $best
}

# CLOCKS OF NEW REGISTERS
# A new register takes the clock leaf of the nearest register of its module with the same clock.
dict for {name entry} $clock_buddies {
  lassign $entry pin buddies
  set inst [find_inst $name]
  lassign [dict get $placed_at $name] x y
  # A leaf or scan-enable net already at the fanout limit of 8 cannot take one more register.
  set best {}
  set best_distance 0
  foreach buddy $buddies {
    set other [$block findInst $buddy]
    if { $other == "NULL" } {
      continue
    }
    set full 0
    foreach buddy_pin {CLK} {
      set buddy_iterm [$other findITerm $buddy_pin]
      if { $buddy_iterm != "NULL" && [$buddy_iterm getNet] != "NULL" && [llength [loads [$buddy_iterm getNet]]] >= 8 } {
        set full 1
      }
    }
    if { $full } {
      continue
    }
    set box [$other getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if { $best == {} || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best == {} } {
    utl::error FLW 968 "no clock leaf found for $name"
  }
  set net [[find_iterm $best CLK] getNet]
  [find_iterm $inst $pin] connect $net
  dict set touched [$net getName] 1
  puts $report "clock: $name on [$net getName], the leaf of [$best getName]"

  # SCAN
  # The register goes into its neighbour's chain just ahead of it, on the same clock leaf.
  if { [$inst findITerm SCD] != "NULL" } {
    set scan_in [[find_iterm $best SCD] getNet]
    set scan_enable [nearest_scan_enable $x $y [[find_iterm $best SCE] getNet]]
    set output [[find_iterm $inst Q] getNet]
    [find_iterm $inst SCE] connect $scan_enable
    [find_iterm $inst SCD] connect $scan_in
    [find_iterm $best SCD] disconnect
    [find_iterm $best SCD] connect $output
    foreach touched_net [list $scan_in $scan_enable $output] {
      dict set touched [$touched_net getName] 1
    }
    puts $report "scan: $name between [$scan_in getName] and [$best getName]/SCD"
  }
}

# ELECTRICAL REPAIR OF THE PATCH
# The copied cones keep the fanout of synthesis, so the new nets are repaired here. Every start
# cell and every start net is held by dont_touch meanwhile, so only new buffers and new cells
# change; a start net that the patch took over the fanout limit is reported.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $original_status [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if { [dict exists $start_wires [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
foreach object $held {
  $object setDoNotTouch 0
}

# A new net that repair_design left over the fanout limit has its loads split by place into
# groups of up to 8, each behind a buffer of its own.
set split 0
foreach net [$block getNets] {
  if { [dict exists $start_wires [$net getName]] || [$net getSigType] != "SIGNAL" || [llength [loads $net]] <= 8 } {
    continue
  }
  set placed {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set xy [expr {[dict exists $placed_at [$inst getName]] ? [dict get $placed_at [$inst getName]] : [pin_xy $iterm]}]
    lappend placed [list [lindex $xy 0] [lindex $xy 1] $pin]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {([llength $placed] + 7) / 8}]
  if { $groups > 8 } {
    utl::error FLW 974 "new net [$net getName] has [llength $placed] loads, more than two levels of buffers"
  }
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for { set first 0 } { $first < [llength $placed] } { incr first $size } {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group] / double($dbu)}]
    incr split
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap entry $group { lindex $entry 2 }] \
      -location [list $x $y] -buffer_name $::env(ECO_PREFIX)fanout$split -net_name $::env(ECO_PREFIX)fanout_net$split
  }
  utl::info FLW 975 "new net [$net getName]: [llength $placed] loads split over $groups buffers"
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [dict exists $start_wires $name] && [$net getSigType] == "SIGNAL" && [llength [loads $net]] > 8 } {
    utl::warn FLW 972 "start net $name now has [llength [loads $net]] loads"
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $original_status [$inst getName]] } {
    lappend new_insts $inst
    if { ![dict exists $placed_at [$inst getName]] } {
      set box [$inst getBBox]
      dict set placed_at [$inst getName] [list [$box xMin] [$box yMin]]
    }
  }
}
foreach net [$block getNets] {
  if { ![dict exists $start_wires [$net getName]] } {
    dict set touched [$net getName] 1
  }
}

global_connect
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $original_status [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moves {}
foreach inst $new_insts {
  lassign [dict get $placed_at [$inst getName]] x y
  set box [$inst getBBox]
  lappend moves [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
}
if { [llength $moves] > 0 } {
  set largest [tcl::mathfunc::max {*}$moves]
  utl::info FLW 969 "[llength $new_insts] new cells legalized, largest move [format %.1f $largest] um"
}

# TIMING OF THE PATCH
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set patch_cells [get_cells -quiet $::env(ECO_PREFIX)*]
if { [llength $patch_cells] > 0 } {
  report_checks -path_delay max -through [get_pins -of_objects $patch_cells -filter "direction == output"] \
    -group_path_count 5 -format end
  report_checks -path_delay min -through [get_pins -of_objects $patch_cells -filter "direction == output"] \
    -group_path_count 5 -format end
}

# REROUTE
# Only the touched nets lose their wires: the new ones, those whose pins changed, and the inputs
# of removed cells.
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_patch_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_route_drc.rpt -verbose 1

# ANTENNAS
for { set round 0 } { $round < 3 } { incr round } {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas_$round.log]
  if { $violations == 0 } {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_route_drc.rpt -verbose 1
}
if { ![design_is_routed] } {
  utl::error FLW 970 "nets are left unrouted after the patch"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RECORD
set other_changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $touched $name] || ![dict exists $start_wires $name] } {
    continue
  }
  if { [dict get $start_wires $name] != [wire_key $net] } {
    incr other_changed
    puts $report "rewired: $name"
  }
}
puts $report "cells added: [llength $new_insts]"
foreach inst $new_insts {
  puts $report "added: [$inst getName] [[$inst getMaster] getName]"
}
puts $report "cells removed: [llength $removed]"
foreach entry $removed {
  puts $report "removed: $entry"
}
puts $report "pins reconnected: $reconnected"
puts $report "nets rerouted: $rerouted"
puts $report "other nets whose wiring changed: $other_changed"
close $report
utl::info FLW 971 "patch: [llength $new_insts] cells added, [llength $removed] removed, $reconnected pins reconnected, $rerouted nets rerouted, $other_changed other nets rewired"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC_OUT) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC_OUT) $::env(RESULTS_DIR)/6_final.sdc
