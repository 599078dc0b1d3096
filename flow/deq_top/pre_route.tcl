# BEFORE DETAILED ROUTING
# Every cell is added here, since at the top each later call of the detailed router starts it
# again from thousands of violations (runs/pd_top.rst).
#
# First a repair of slew and load against the limits less PRE_ROUTE_SLEW_MARGIN and
# PRE_ROUTE_CAP_MARGIN percent, on the global routes. The kit's slew limit at the slow corner is
# 2.51 ns, so the repair after global routing left the core reset's first fanout buffer, an sg13g2_buf_1, at 1.72 ns on 0.27 pF; routed
# in detail the net grew to 0.37 pF, the slew to 2.30 ns, and the reset's recovery paths missed by
# up to 0.68 ns. New buffers are legalized within LEGALIZE_REACH, as at placement.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(PRE_ROUTE_SLEW_MARGIN) -cap_margin $::env(PRE_ROUTE_CAP_MARGIN)
detailed_placement -max_displacement $::env(LEGALIZE_REACH)
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Then setup on the same global routes, with PRE_ROUTE_SETUP_MARGIN in hand for detours of the
# detailed routes.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(PRE_ROUTE_SETUP_MARGIN) -repair_tns 100
detailed_placement -max_displacement $::env(LEGALIZE_REACH)
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# HOLD
# The routed clock latencies at the bus registers moved the bus inputs' hold by up to 0.08 ns
# after the repair at the tree, and the router leaves no later chance to add a cell
# (runs/pd_top.rst). The resizer's hold repair legalizes the whole top after every buffer, which
# takes hours here, so each endpoint short of PRE_ROUTE_HOLD_MARGIN gets sg13g2_buf_1 cells in
# front of its pin, up to three, while its setup slack is more than PRE_ROUTE_SETUP_MARGIN plus
# 0.3 ns (a cell's delay at the slow corner, with room), and the new cells are legalized once.
proc hold_short { margin } {
  set short {}
  set ports 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      incr ports
      continue
    }
    lappend short [list [get_full_name $pin] [get_property $path slack]]
  }
  if { $ports > 0 } {
    utl::warn FLW 950 "$ports output ports short of the hold margin are left to their budgets"
  }
  return $short
}

proc path_slack { pin kind } {
  set path [find_timing_paths -path_delay $kind -to [get_pins $pin] -group_path_count 1]
  return [get_property $path slack]
}

set hold_margin $::env(PRE_ROUTE_HOLD_MARGIN)
set setup_floor [expr { $::env(PRE_ROUTE_SETUP_MARGIN) + 0.3 }]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
global_route -start_incremental
set short [lmap miss [hold_short $hold_margin] { lindex $miss 0 }]
utl::info FLW 951 "[llength $short] endpoints short of the hold margin of $hold_margin ns"
set hold_cells 0
for { set round 0 } { $round < 3 && [llength $short] > 0 } { incr round } {
  set next {}
  foreach endpoint $short {
    if { [path_slack $endpoint max] < $setup_floor } {
      continue
    }
    set pin [get_pins $endpoint]
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    set name hold_pre_$hold_cells
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin \
      -location [list [expr { [lindex $location 1] / double($dbu) }] [expr { [lindex $location 2] / double($dbu) }]] \
      -buffer_name $name -net_name ${name}_net
    incr hold_cells
    if { [path_slack $endpoint min] < $hold_margin } {
      lappend next $endpoint
    }
  }
  set short $next
}
utl::info FLW 952 "$hold_cells hold buffers added, [llength $short] endpoints still short or held by setup"
detailed_placement -max_displacement $::env(LEGALIZE_REACH)
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Then the diodes at the partition edges and behind the top's input ports, and the antenna
# margin (edge_diodes.tcl).
source $::env(PROJECT_ROOT)/flow/deq_top/edge_diodes.tcl
