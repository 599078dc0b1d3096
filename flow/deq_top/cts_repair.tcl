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
source $::env(REBUFFER_CHAINS_TCL)
if { [remove_rebuffer_chains] > 0 } {
  repair_without_buffering -placement
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
