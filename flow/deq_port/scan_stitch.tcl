set block [ord::get_db_block]

# PLACEHOLDER SCAN PATHS
# Until the chains exist the RTL drives scan_out[i] from scan_in[i]. That path is cut first, so
# that execute_dft_plan connects the declared ports rather than adding its own.
set clocks $::env(SCAN_CHAIN_CLOCKS)
for { set index 0 } { $index < [llength $clocks] } { incr index } {
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net [$out_port getNet]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [[[$driver getInst] getMaster] isCore] } {
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] == $in_net } {
        puts "Removing placeholder [$inst getName] on [$out_port getName]"
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  if { $net == $in_net } {
    $out_port disconnect
    $out_port connect [odb::dbNet_create $block "[$out_port getName]_chain"]
  }
}

# CHAINS
# One chain for each clock domain, stitched by location.
set_dft_config -max_chains 1 -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan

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

proc scan_load { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chain_flops { block index } {
  set flops {}
  set inst [scan_load [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while { $inst != "" } {
    lappend flops $inst
    set inst [scan_load [[$inst findITerm Q] getNet]]
  }
  return $flops
}

# A first synchronizer stage takes its data from another clock domain or, in a reset
# synchronizer, from a tie cell.
proc first_stage { inst } {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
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

# CHAIN PORTS
# Port pair i must carry the chain of the i-th clock in SCAN_CHAIN_CLOCKS. The tool numbers its
# chains in its own order, so the pairs are reconnected by clock.
set chain_nets [dict create]
for { set index 0 } { $index < [llength $clocks] } { incr index } {
  set flops [chain_flops $block $index]
  set clock [clock_port [[lindex $flops 0] findITerm CLK]]
  dict set chain_nets $clock [list [[$block findBTerm "scan_in\[$index\]"] getNet] \
    [[$block findBTerm "scan_out\[$index\]"] getNet]]
}
for { set index 0 } { $index < [llength $clocks] } { incr index } {
  [$block findBTerm "scan_in\[$index\]"] disconnect
  [$block findBTerm "scan_out\[$index\]"] disconnect
}
for { set index 0 } { $index < [llength $clocks] } { incr index } {
  set clock [lindex $clocks $index]
  if { ![dict exists $chain_nets $clock] } {
    utl::error FLW 905 "No scan chain was built for $clock"
  }
  lassign [dict get $chain_nets $clock] in_net out_net
  [$block findBTerm "scan_in\[$index\]"] connect $in_net
  [$block findBTerm "scan_out\[$index\]"] connect $out_net
}

# CHAIN ENDS
# A chain must not end on a first synchronizer stage. The last flop that is not one is moved
# to the end of its chain.
for { set index 0 } { $index < [llength $clocks] } { incr index } {
  set flops [chain_flops $block $index]
  set last [lindex $flops end]
  if { [first_stage $last] } {
    set position [expr { [llength $flops] - 2 }]
    while { $position >= 0 && [first_stage [lindex $flops $position]] } {
      incr position -1
    }
    if { $position < 0 } {
      utl::error FLW 906 "Chain $index holds only first synchronizer stages"
    }
    set moved [lindex $flops $position]
    if { $position == 0 } {
      set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    } else {
      set previous_net [[[lindex $flops [expr { $position - 1 }]] findITerm Q] getNet]
    }
    set next_input [[lindex $flops [expr { $position + 1 }]] findITerm SCD]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    $next_input disconnect
    $next_input connect $previous_net
    [$moved findITerm SCD] disconnect
    [$moved findITerm SCD] connect [[$last findITerm Q] getNet]
    $out_port disconnect
    $out_port connect [[$moved findITerm Q] getNet]
    puts "Chain $index ended on [$last getName]; [$moved getName] moved to its end"
  }
}

for { set index 0 } { $index < [llength $clocks] } { incr index } {
  set flops [chain_flops $block $index]
  puts [format "Chain %d: %s, %d flops, ends on %s" $index \
    [clock_port [[lindex $flops 0] findITerm CLK]] [llength $flops] [[lindex $flops end] getName]]
}

# PORT NET NAMES
# Every scan port's net takes the port's name. A net that kept another scan port's name, after the
# pairs were swapped or a chain end was moved, reads as that port in the written Verilog and shorts
# the two.
set scan_ports {}
for { set index 0 } { $index < [llength $clocks] } { incr index } {
  lappend scan_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
foreach name $scan_ports {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    $net rename "[string map {[ _ ] {}} $name]_stitched"
  }
}
foreach name $scan_ports {
  [[$block findBTerm $name] getNet] rename $name
}
