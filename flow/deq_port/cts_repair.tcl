# REGISTERS ON BRANCH NETS
# Where a branch of the tree crosses strip B, the tree can hang a band 2 register straight on the
# branch net, 200 um from its driver, and that clock pin then reads near 200 ps of slew at the
# typical corner. Such a register moves to the nearest leaf buffer of the same branch within
# 100 um that is under the fanout limit, which also gives it the buffer depth of its neighbours.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 100 * $dbu }]
set fanout_limit 8

proc manhattan_distance { inst x y } {
  lassign [$inst getLocation] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set leaves {}
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $iterm == $driver } {
      continue
    }
    if { [string match clkbuf_leaf_* [$inst getName]] } {
      lappend leaves $inst
    } elseif { [[$inst getMaster] isSequential] && [manhattan_distance $inst $driver_x $driver_y] > $reach } {
      lappend far $iterm
    }
  }
  if { [llength $leaves] == 0 } {
    continue
  }
  foreach iterm $far {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm X] getNet]
      if { [llength [$leaf_net getITerms]] - 1 >= $fanout_limit } {
        continue
      }
      if { $best == "" || [manhattan_distance $leaf $x $y] < [manhattan_distance $best $x $y] } {
        set best $leaf
      }
    }
    if { $best == "" || [manhattan_distance $best $x $y] > $reach } {
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr moved
    puts [format "Clock pin of %s moved from %s to %s, %.0f um away" [$inst getName] [$net getName] \
      [$best getName] [expr { [manhattan_distance $best $x $y] / double($dbu) }]]
  }
}
puts "$moved register clock pins moved to leaf buffers"

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which is known only once
# the tree exists, so the level's SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair"
report_tns
report_worst_slack -max
report_worst_slack -min

# SETUP AND HOLD REPAIR
# Hold buffers drive whole nets, and on the long nets to the macros the smallest one breaks its
# 0.3 pF limit, so it is kept out of the repairs.
set_dont_use sg13g2_buf_1
repair_timing_helper

# REBUFFER CHAINS
# In run release_2_1c the repair strung 24 rebuffer cells along the word index branch in
# u_iq_unpack, 2.9 ns at the slow corner, and the clock gate enables behind it missed setup at
# sign-off by 0.075 ns. The chains go as at the top, and the repair after them takes no buffering.
source $::env(REBUFFER_CHAINS_TCL)
if { [remove_rebuffer_chains] > 0 } {
  repair_without_buffering -placement
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
