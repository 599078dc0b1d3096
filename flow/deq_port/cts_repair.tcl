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
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
