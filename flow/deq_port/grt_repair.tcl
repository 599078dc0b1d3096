# FRESH GLOBAL ROUTE
# After the flow's incremental rounds and antenna repair, a few nets can lack a route to a pin that
# legalization moved (EST-0026), and load repair then stops on them (RSZ-0074). One full global
# route takes half a minute and gives every net a complete route again.
# The report file is named here. Without a name this route, which inherits the flow's
# -congestion_report_iter_step, wrote its report into the project's root under a garbled name.
# The router's setter takes a bare C string (FastRouteCore::setCongestionReportFile(const char*)),
# so the likely cause is a kept pointer to the flow's earlier name, no longer valid here.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# LOADS AND SETUP AFTER THE FLOW'S REPAIR
# The flow's hold buffers take over whole nets after its own load repair, so the loads are
# repaired once more. The incremental routes and the antenna diodes that follow the flow's timing
# repair cost the longest paths about 0.1 ns, which a setup repair takes back. The moved cells are
# then rerouted and their antennas checked again.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_load_repair.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_load_repair_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# SETUP AFTER THE FULL ROUTE
# A full route reassigns the layers of every net, which cost the clock-gate enables in
# u_iq_unpack 0.15 ns in one run (-0.09 ns at sign-off). The setup repair is run once more on the
# full route, without buffering moves, so that it builds no rebuffer chain, and the next full route
# changes little but the moved cells.
repair_timing_helper -setup -skip_buffering
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_setup_repair_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
# DIODES AND ANTENNA REPAIR
# The SRAM inputs get their diodes first (sram_diodes.tcl); then the router's antenna repair
# meets the ratios less ANTENNA_MARGIN percent on the global routes.
source $::env(SRAM_DIODES_TCL)
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
