# The reroute rounds of reroute.tcl as a stage of their own, on the database that the capped
# router wrote before its rounds (REROUTE_ODB, in the results folder) and on that router's
# violation report (REROUTE_REPORT). It writes 5_2_route.odb, from which the flow's fill and
# final stages go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REROUTE_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::reroute_standalone 1
source $::env(PROJECT_ROOT)/flow/deq_top/reroute.tcl
::reroute_stage $::env(REROUTE_REPORT)
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 976 "nets are left unrouted after the reroute rounds"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
