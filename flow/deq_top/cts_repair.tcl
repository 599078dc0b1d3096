# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP AND HOLD REPAIR
repair_timing_helper

# REBUFFER CHAINS
# repair_timing can string dozens of single-fanout rebuffer cells along one branch of a net and
# then miss setup on the paths that they lengthen (hub_ref, -0.40 ns behind 30 of them). Every
# rebuffer cell that drives or is driven by another one is removed, and the repair runs again.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if { ![string match *rebuffer* [$inst getName]] } {
    continue
  }
  set linked 0
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if { $driver != "NULL" && [string match *rebuffer* [[$driver getInst] getName]] } {
    set linked 1
  }
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if { [$load isInputSignal] && [string match *rebuffer* [[$load getInst] getName]] } {
      set linked 1
    }
  }
  if { $linked } {
    lappend chained [$inst getName]
  }
}
utl::info FLW 951 "[llength $chained] rebuffer cells in chains"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
