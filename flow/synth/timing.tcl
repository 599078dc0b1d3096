# LIBRARIES AND NETLIST
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)

# CONSTRAINTS
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}

# REPORTS
# No parasitics exist yet, so these figures leave out wire delay.
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 3 -fields {fanout cap slew}
report_worst_slack -max
report_worst_slack -min
report_tns
