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
report_worst_slack -max
report_tns

# Then the diodes at the partition edges and behind the top's input ports, and the antenna
# margin (edge_diodes.tcl).
source $::env(PROJECT_ROOT)/flow/deq_top/edge_diodes.tcl
