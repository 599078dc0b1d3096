set level $::env(CHECK_LEVEL)
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed" }]
set failures 0

proc check { name ok detail } {
  global failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# FLOW SETTINGS
# Plain assignments of the level's config.mk, and the routing layers of its locked limits.
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

set limits [open $::env(CHECK_LIMITS)]
set limits_text [read $limits]
close $limits
if { ![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]
  || ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits_text -> supply_layer] } {
  error "No routing layers in $::env(CHECK_LIMITS)"
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "Setting $name is missing from $::env(CHECK_CONFIG)"
  }
  return [dict get $settings $name]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr { [$die dx] / double([$die dy]) }]
check outline/die [expr { abs($die_ratio - 1.5) <= 0.0075 }] \
  [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $die_ratio]
if { $level == "deq_port" } {
  set core_ratio [expr { [$core dx] / double([$core dy]) }]
  check outline/core [expr { abs($core_ratio - 1.5) <= 0.015 }] \
    [format "core %.2f x %.2f um, ratio %.4f" [um [$core dx]] [um [$core dy]] $core_ratio]
}

# CELLS AND MACROS
set macros {}
set cells {}
set cell_area 0.0
set tie_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && ![$master isFiller] } {
    lappend cells $inst
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {tie(hi|lo)$} [$master getName]] } {
      set tie_area [expr { $tie_area + $area }]
    }
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]

# UTILIZATION
if { $level == "deq_port" } {
  set target [setting FINAL_UTILIZATION]
  set measured [expr { ($cell_area + $macro_area) / $core_area }]
  if { $stage == "final" } {
    check utilization/final [expr { $measured >= $target - 0.005 }] \
      [format "%.2f%% against at least %.0f%%" [expr { 100 * $measured }] [expr { 100 * $target }]]
  } else {
    set growth [setting CELL_GROWTH]
    set projected [expr { ($growth * ($cell_area - $tie_area) + $tie_area + $macro_area) / $core_area }]
    # The placed cells grow by more than CELL_GROWTH, which is counted from the synthesized cells
    # (release 1.x: 48.31% placed, 53.00% final), so the projection is allowed two points.
    check utilization/placed [expr { $projected >= $target - 0.02 }] \
      [format "%.2f%%, %.2f%% if the cells other than ties grew by %s, against at least %.0f%%" \
        [expr { 100 * $measured }] [expr { 100 * $projected }] $growth [expr { 100 * $target }]]
  }
}

# KEEP-OUTS
set halo_um [setting [expr { $level == "deq_port" ? "MACRO_HALO" : "PARTITION_HALO" }]]
set halo [expr { round($halo_um * $dbu) }]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr { [$box xMin] - $halo }]
  set y1 [expr { [$box yMin] - $halo }]
  set x2 [expr { [$box xMax] + $halo }]
  set y2 [expr { [$box yMax] + $halo }]
  foreach inst $cells {
    set cell [$inst getBBox]
    if { [$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2 } {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
check keepouts [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells within $halo_um um of a macro [lrange $intruders 0 4]"

# MACROS
set grid [$tech getManufacturingGrid]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend illegal "[$macro getName] off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$macro getName] outside the core"
  }
  if { [$macro getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend illegal "[$macro getName] is [$macro getPlacementStatus]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
      && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax] } {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
check macros/legal [expr { [llength $macros] > 0 && [llength $illegal] == 0 }] \
  "[llength $macros] macros [lrange $illegal 0 4]"

# Signal pins of a macro, as the side of the macro that they face.
proc pin_side { macro } {
  set box [$macro getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } } {
      set pin [$iterm getBBox]
      set sum_x [expr { $sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 }]
      incr count
    }
  }
  set dx [expr { ($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / ([$box xMax] - [$box xMin]) }]
  set dy [expr { ($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / ([$box yMax] - [$box yMin]) }]
  if { abs($dx) > abs($dy) } {
    return [expr { $dx < 0 ? "west" : "east" }]
  }
  return [expr { $dy < 0 ? "south" : "north" }]
}

if { $level == "deq_port" } {
  set sram [setting SRAM_MASTER]
  set plan [setting MACRO_PLAN]
  set srams [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } }} } $macros]
  set ok [expr { [llength $srams] == 4 }]
  set rows {}
  foreach macro $srams {
    set ok [expr { $ok && [[$macro getMaster] getName] == $sram }]
    lappend rows "[$macro getName] [$macro getOrient] pins [pin_side $macro]"
  }
  # Bottom up: strip B and strip A in the strips plan, the lower pair and the upper pair in the column.
  if { $ok } {
    lassign $srams b1 b2 a1 a2
    if { $plan == "strips" } {
      set ok [expr { [[$b1 getBBox] yMin] == [[$b2 getBBox] yMin] && [[$a1 getBBox] yMin] == [[$a2 getBBox] yMin] }]
      set mirrored [list $b1 $b2]
      set upright [list $a1 $a2]
    } else {
      set ok [expr { [llength [lsort -unique [lmap macro $srams { [[$macro getBBox] xMin] }]]] == 1 }]
      set mirrored [list $b1 $a1]
      set upright [list $b2 $a2]
    }
    foreach macro $mirrored {
      set ok [expr { $ok && [pin_side $macro] == "north" && [$macro getOrient] == "MX" }]
    }
    foreach macro $upright {
      set ok [expr { $ok && [pin_side $macro] == "south" && [$macro getOrient] == "R0" }]
    }
  }
  check macros/orientation $ok "$plan plan: [join $rows {, }]"

  if { $ok && $plan == "strips" } {
    set strip_b [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } [list $b1 $b2]]
    set gap [um [expr { [[[lindex $strip_b 1] getBBox] xMin] - [[[lindex $strip_b 0] getBBox] xMax] }]]
    set band2 [um [expr { [[$a1 getBBox] yMin] - [[$b1 getBBox] yMax] }]]
    set outer [um [expr { [$core yMax] - [[$a1 getBBox] yMax] }]]
    check macros/strips [expr { $gap >= [setting MIN_STRIP_GAP] && $band2 >= [setting BAND2_HEIGHT]
      && $outer < 3.78 }] \
      [format "strip B gap %.2f um, band 2 %.2f um, strip A %.2f um from the outer edge" $gap $band2 $outer]
  } elseif { $ok } {
    # Both ends of each band 2 must stay open by at least the strip gap, and the pairs' halos apart.
    set west [um [expr { [[$b1 getBBox] xMin] - [$core xMin] }]]
    set east [um [expr { [$core xMax] - [[$b1 getBBox] xMax] }]]
    set lower_band2 [um [expr { [[$b2 getBBox] yMin] - [[$b1 getBBox] yMax] }]]
    set upper_band2 [um [expr { [[$a2 getBBox] yMin] - [[$a1 getBBox] yMax] }]]
    set between [um [expr { [[$a1 getBBox] yMin] - [[$b2 getBBox] yMax] }]]
    set outer [um [expr { [$core yMax] - [[$a2 getBBox] yMax] }]]
    set gap [setting MIN_STRIP_GAP]
    check macros/strips [expr { min($west, $east) >= $gap && min($lower_band2, $upper_band2) >= [setting BAND2_HEIGHT]
      && $between >= 2 * $halo_um && $outer < 3.78 }] \
      [format "column %.2f and %.2f um from the west and east core edges, bands 2 %.2f and %.2f um,\
 pairs %.2f um apart, the upper pair %.2f um from the outer edge" $west $east $lower_band2 $upper_band2 $between $outer]
  }
}

if { $level == "deq_top" } {
  set by_name [dict create]
  foreach macro $macros {
    if { [[$macro getMaster] getName] == [setting PARTITION_MASTER] } {
      dict set by_name [$macro getName] $macro
    }
  }
  set ok [expr { [lsort [dict keys $by_name]] == {u_port0 u_port1 u_port2 u_port3} }]
  set rows {}
  if { $ok } {
    lassign [lmap name {u_port0 u_port1 u_port2 u_port3} { dict get $by_name $name }] nw ne sw se
    foreach { macro orientation side } [list $nw R0 south $ne R0 south $sw MX north $se MX north] {
      set ok [expr { $ok && [$macro getOrient] == $orientation && [pin_side $macro] == $side }]
      lappend rows "[$macro getName] [$macro getOrient] pins [pin_side $macro]"
    }
    set ok [expr { $ok && [[$nw getBBox] xMin] == [[$sw getBBox] xMin] && [[$ne getBBox] xMin] == [[$se getBBox] xMin]
      && [[$nw getBBox] yMin] == [[$ne getBBox] yMin] && [[$sw getBBox] yMin] == [[$se getBBox] yMin]
      && [[$nw getBBox] xMin] < [[$ne getBBox] xMin] && [[$sw getBBox] yMin] < [[$nw getBBox] yMin] }]
  }
  check macros/orientation $ok "[join $rows {, }] (u_port0 north-west to u_port3 south-east)"

  if { $ok } {
    # Every plain channel is held to the specification's 60 um.
    set channel_start [[$nw getBBox] xMax]
    set channel_end [[$ne getBBox] xMin]
    set strip_start [[$sw getBBox] yMax]
    set strip_end [[$nw getBBox] yMin]
    set channel [um [expr { $channel_end - $channel_start }]]
    set north_margin [um [expr { [$die yMax] - [[$nw getBBox] yMax] }]]
    set south_margin [um [expr { [[$sw getBBox] yMin] - [$die yMin] }]]
    set strip [um [expr { $strip_end - $strip_start }]]
    set west_side [um [expr { [[$nw getBBox] xMin] - [$die xMin] }]]
    set east_side [um [expr { [$die xMax] - [[$ne getBBox] xMax] }]]
    check channels/widths [expr { max($channel, $north_margin, $south_margin) <= 60.0
      && $strip >= [setting STRIP_HEIGHT] && abs($west_side - $east_side) < 0.01 }] \
      [format "channel %.2f um, margins %.2f and %.2f um, middle strip %.2f um, side regions %.2f and %.2f um" \
        $channel $north_margin $south_margin $strip $west_side $east_side]

    set plain [list \
      [list [[$nw getBBox] xMin] [$die yMin] [[$ne getBBox] xMax] [[$sw getBBox] yMin]] \
      [list [[$nw getBBox] xMin] [[$nw getBBox] yMax] [[$ne getBBox] xMax] [$die yMax]] \
      [list $channel_start [$die yMin] $channel_end $strip_start] \
      [list $channel_start $strip_end $channel_end [$die yMax]]]
    set inside {}
    foreach inst $cells {
      set cell [$inst getBBox]
      foreach box $plain {
        lassign $box x1 y1 x2 y2
        if { [$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2 } {
          lappend inside [$inst getName]
        }
      }
    }
    check channels/plain [expr { [llength $inside] == 0 }] \
      "[llength $inside] cells in the channel and margins [lrange $inside 0 4]"

    # The crossing holds no row and no cell.
    set crossing_rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box xMax] > $channel_start && [$box xMin] < $channel_end && [$box yMax] > $strip_start
        && [$box yMin] < $strip_end } {
        lappend crossing_rows [$row getName]
      }
    }
    set crossing_cells {}
    foreach inst $cells {
      set cell [$inst getBBox]
      if { [$cell xMax] > $channel_start && [$cell xMin] < $channel_end && [$cell yMax] > $strip_start
        && [$cell yMin] < $strip_end } {
        lappend crossing_cells [$inst getName]
      }
    }
    check crossing/free [expr { [llength $crossing_rows] == 0 && [llength $crossing_cells] == 0 }] \
      "[llength $crossing_rows] rows and [llength $crossing_cells] cells in the centre crossing [lrange $crossing_cells 0 4]"
  }
}

# PINS
set signal_pins [dict create]
set supply_layers {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend misplaced "$name unplaced"
    continue
  }
  if { [$bterm getSigType] in { POWER GROUND } } {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if { [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel] } {
    lappend misplaced "$name on [$layer getName]"
  }
  set side ""
  if { [$box yMin] == [$die yMin] } {
    set side south
  } elseif { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box xMin] == [$die xMin] } {
    set side west
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  }
  dict set signal_pins $name [list $side [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set supply_layers [lsort -unique $supply_layers]
check pins/supply [expr { $supply_layers == [list $supply_layer] }] "supply pins on $supply_layers"

proc pins_matching { pattern } {
  global signal_pins
  set result {}
  dict for { name place } $signal_pins {
    if { [regexp $pattern $name] } {
      lappend result $name
    }
  }
  return $result
}

proc coordinate { name index } {
  global signal_pins
  return [lindex [dict get $signal_pins $name] $index]
}

proc order_check { name first_group second_group index } {
  set last_first [tcl::mathfunc::max {*}[lmap pin $first_group { coordinate $pin $index }]]
  set first_second [tcl::mathfunc::min {*}[lmap pin $second_group { coordinate $pin $index }]]
  check $name [expr { $last_first < $first_second }] \
    [format "%d pins end at %.2f um, %d pins start at %.2f um" [llength $first_group] [um $last_first] \
      [llength $second_group] [um $first_second]]
}

if { $level == "deq_port" } {
  foreach name [dict keys $signal_pins] {
    if { [coordinate $name 0] != "south" } {
      lappend misplaced "$name on the [coordinate $name 0] edge"
    }
  }
  check pins/sides [expr { [llength $misplaced] == 0 }] \
    "[dict size $signal_pins] signal pins on the inner (south) edge [lrange $misplaced 0 4]"
  set uplink [pins_matching {^ul_}]
  set receive [pins_matching {^rx_}]
  set others [pins_matching {^(?!ul_|rx_|clk_rx$|rst_rx_n$|scan_(in|out)\[1\]$)}]
  order_check pins/uplink_west $uplink [concat $others $receive] 1
  order_check pins/receive_east [concat $others $uplink] $receive 1
}

if { $level == "deq_top" } {
  set expected {
    {^(rx\d_(data|k)\[\d+\]|clk_rx\d|rst_rx\d_n)$} east
    {^ul\d_} west
    {^(bus_in_|reg_|clk_core$|rst_core_n$)} north
    {^(bus_out_|scan_|test_mode$|tx_hf_sync$)} south
  }
  foreach name [dict keys $signal_pins] {
    set side ""
    foreach { pattern edge } $expected {
      if { [regexp $pattern $name] } {
        set side $edge
      }
    }
    if { [coordinate $name 0] != $side } {
      lappend misplaced "$name on the [coordinate $name 0] edge, not $side"
    }
  }
  check pins/sides [expr { [llength $misplaced] == 0 }] \
    "[dict size $signal_pins] signal pins [lrange $misplaced 0 4]"

  for { set port 0 } { $port < 3 } { incr port } {
    set next [expr { $port + 1 }]
    order_check pins/receive_$next$port [pins_matching "^(rx${next}_|clk_rx$next\$|rst_rx${next}_n)"] \
      [pins_matching "^(rx${port}_|clk_rx$port\$|rst_rx${port}_n)"] 2
    order_check pins/uplink_$next$port [pins_matching "^ul${next}_"] [pins_matching "^ul${port}_"] 2
  }

  if { [info exists channel_start] } {
    foreach { name pattern } { bus_in {^bus_in_} bus_out {^bus_out_} } {
      set xs [lmap pin [pins_matching $pattern] { coordinate $pin 1 }]
      set middle [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
      check pins/$name [expr { $middle > $channel_start && $middle < $channel_end }] \
        [format "%d pins centred at %.2f um, channel from %.2f to %.2f um" [llength $xs] [um $middle] \
          [um $channel_start] [um $channel_end]]
    }
    set xs [lmap pin [pins_matching {^reg_}] { coordinate $pin 1 }]
    check pins/register_west [expr { [tcl::mathfunc::max {*}$xs] < [[$nw getBBox] xMin] }] \
      [format "%d pins up to %.2f um, west region up to %.2f um" [llength $xs] \
        [um [tcl::mathfunc::max {*}$xs]] [um [[$nw getBBox] xMin]]]
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[i] through scan data pins and buffers to scan_out[i].
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in { CLK A } } {
        set next [$input getNet]
      }
    }
    if { $next == "" } {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

# The next flop on the chain, or the port at its end, through any buffers.
proc chain_next { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [regexp {^scan_out\[\d+\]$} [$bterm getName]] } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          set found [chain_next [$output getNet]]
          if { $found != "" } {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc first_stage { inst } {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  while { $driver != "NULL" && [is_buffer [$driver getInst]] } {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if { $driver == "NULL" } {
    return 0
  }
  set source [$driver getInst]
  if { [string match *tie* [[$source getMaster] getName]] } {
    return 1
  }
  set clock [$source findITerm CLK]
  return [expr { $clock != "NULL" && [clock_port $clock] != [clock_port [$inst findITerm CLK]] }]
}

set scan_flops 0
foreach inst $cells {
  if { [$inst findITerm SCD] != "NULL" } {
    incr scan_flops
  }
}
set chained 0
set clocks [setting SCAN_CHAIN_CLOCKS]
for { set index 0 } { $index < [llength $clocks] } { incr index } {
  set expected [lindex $clocks $index]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if { $in_port == "NULL" } {
    check chains/$index 0 "no port scan_in\[$index\]"
    continue
  }
  set step [chain_next [$in_port getNet]]
  set length 0
  set foreign {}
  set last ""
  while { [lindex $step 0] == "flop" } {
    set last [lindex $step 1]
    incr length
    if { [clock_port [$last findITerm CLK]] != $expected } {
      lappend foreign [$last getName]
    }
    if { $length > [llength $cells] } {
      break
    }
    set step [chain_next [[$last findITerm Q] getNet]]
  }
  incr chained $length
  set end [lindex $step 1]
  set ok [expr { $length > 0 && $end == "scan_out\[$index\]" && [llength $foreign] == 0 }]
  set detail "$length flops on $expected to [expr { $end == "" ? "nothing" : $end }]"
  if { $last != "" && [first_stage $last] } {
    set ok 0
    append detail ", ends on the first synchronizer stage [$last getName]"
  }
  if { [llength $foreign] > 0 } {
    append detail ", [llength $foreign] flops of other clocks"
  }
  check chains/$index $ok $detail
}
check chains/complete [expr { $scan_flops > 0 && $chained == $scan_flops }] \
  "$chained of $scan_flops scan flops on chains"

# ROUTING LAYERS
check layers/settings [expr { [setting MAX_ROUTING_LAYER] == $top_layer }] \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], limit $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high_signal {}
set high_supply {}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level } {
          lappend high_supply [$net getName]
        }
      }
    }
  } elseif { [$net getWire] != "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set op [$decoder next]
    while { $op != $::odb::dbWireDecoder_END_DECODE } {
      if { $op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT] } {
        if { [[$decoder getLayer] getRoutingLevel] > $top_level } {
          lappend high_signal [$net getName]
        }
      }
      set op [$decoder next]
    }
  }
}
check layers/wires [expr { [llength $high_signal] == 0 && [llength $high_supply] == 0 }] \
  "[llength [lsort -unique $high_signal]] signal nets above $top_layer,\
 [llength [lsort -unique $high_supply]] supply nets above $supply_layer"

if { $failures } {
  puts "FLOORPLAN CHECK FAIL: $failures failed on $level"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $level"
