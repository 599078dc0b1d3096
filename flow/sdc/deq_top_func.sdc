# CLOCKS
set core_period 7.272
set rx_period 8.138
set rx_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}

create_clock -name clk_core -period $core_period [get_ports clk_core]
foreach clock $rx_clocks {
  create_clock -name $clock -period $rx_period [get_ports $clock]
}

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks $rx_clocks]
set_clock_uncertainty -hold 0.05 [get_clocks $rx_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {ul* scan_out[*]}]
set_load 0.015 [get_ports {reg_ack reg_rdata[*]}]
set_load 0.050 [get_ports {bus_out_valid bus_out_data[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# RECEIVE LINKS
foreach port {0 1 2 3} {
  set rx_outside [at_mean_arrival clk_rx$port]
  set link [get_ports "rx${port}_data\[*\] rx${port}_k\[*\]"]
  set_input_delay {*}$rx_outside -max 3.3 $link
  set_input_delay {*}$rx_outside -min 0.0 $link
}

# UPLINKS
set uplinks [get_ports {ul*_valid ul*_sof ul*_carrier[*] ul*_i[*] ul*_q[*]}]
set_output_delay {*}$core_outside -max 3.3 $uplinks
set_output_delay {*}$core_outside -min 0.0 $uplinks

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_outside -max 3.6 $register_inputs
set_input_delay {*}$core_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core_outside -max 3.6 $register_outputs
set_output_delay {*}$core_outside -min 0.0 $register_outputs

# PASS-THROUGH BUS
set bus_inputs [get_ports {bus_in_valid bus_in_data[*]}]
set_input_delay {*}$core_outside -max 4.0 $bus_inputs
set_input_delay {*}$core_outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay {*}$core_outside -max 4.0 $bus_outputs
set_output_delay {*}$core_outside -min 0.0 $bus_outputs

# FRAMER SYNC
# The transmit framers drive tx_hf_sync from a core-clock flop, and it is captured by a pin register.
set sync_input [get_ports tx_hf_sync]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $sync_input
set_input_delay {*}$core_outside -min 0.0 $sync_input

# SCAN PORTS
# scan_en and test_mode are held by case analysis in every mode, and bounded in deq_top_flow.sdc
# for the flow. Chains 0, 5, 7, 9 and 11 are in the core domain, chains 1 to 4 in the receive
# domains of ports 0 to 3, and chain 6 + 2p in that of partition p.
set core_half [expr {0.5 * $core_period}]
set rx_half [expr {0.5 * $rx_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set_input_delay {*}$core_outside -max $core_half $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]
set_output_delay {*}$core_outside -max $core_half $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
foreach port {0 1 2 3} top_chain {1 2 3 4} port_chain {6 8 10 12} {
  set rx_outside [at_mean_arrival clk_rx$port]
  set chain_inputs [get_ports "scan_in\[$top_chain\] scan_in\[$port_chain\]"]
  set_input_delay {*}$rx_outside -max $rx_half $chain_inputs
  set_input_delay {*}$rx_outside -min 0.0 $chain_inputs
  set chain_outputs [get_ports "scan_out\[$top_chain\] scan_out\[$port_chain\]"]
  set_output_delay {*}$rx_outside -max $rx_half $chain_outputs
  set_output_delay {*}$rx_outside -min 0.0 $chain_outputs
}

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_core_n rst_rx*_n}]
# The resets assert at any time and release through a two-flop synchronizer in each domain,
# here and inside the partitions, so a bound of one core period is enough.
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
# No hold relation exists between a reset pin and any clock.
set_false_path -hold -from $reset_inputs
