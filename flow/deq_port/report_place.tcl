source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc report_setup { label } {
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -sort_by_slack] {
      puts [format "SETUP %-7s %-5s %-9s %8.3f ns  %s" $label $corner \
        [get_property [get_property $path endpoint_clock] full_name] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# SETUP AS PLACED
report_setup placed
report_checks -path_delay max -scenes slow -group_path_count 1 -fields { slew cap fanout } -digits 3
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
# A trial global route on the placed cells, without the clock tree, only for its overflow.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_DIR)/congestion_place.rpt

# SETUP AFTER A TRIAL REPAIR
# The flow repairs setup only after the clock tree. A repair in this session, which is not
# written back, separates what sizing recovers from what the logic depth costs.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 0
report_setup repaired
report_checks -path_delay max -scenes slow -group_path_count 1 -fields { slew cap fanout } -digits 3
report_tns -max
report_design_area
