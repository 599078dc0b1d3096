# CLOCKS
# The tester drives every clock pin at 25 MHz during shift.
set shift_period 40.0
set rx_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}

create_clock -name clk_core -period $shift_period [get_ports clk_core]
foreach clock $rx_clocks {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SHIFT MODE
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers so that the tester controls every reset.
set_case_analysis 1 [get_ports test_mode]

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
set tester_budget 10.0

# CORE CHAINS AND CORE PORTS
set core_inputs [get_ports {scan_in[0] scan_in[5] scan_in[7] scan_in[9] scan_in[11] reg_req reg_we reg_addr[*] reg_wdata[*] bus_in_valid bus_in_data[*] tx_hf_sync}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[5] scan_out[7] scan_out[9] scan_out[11] ul* reg_ack reg_rdata[*] bus_out_valid bus_out_data[*]}]
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# RECEIVE CHAINS AND LINKS
foreach port {0 1 2 3} top_chain {1 2 3 4} port_chain {6 8 10 12} {
  set rx_outside [at_mean_arrival clk_rx$port]
  set rx_inputs [get_ports "scan_in\[$top_chain\] scan_in\[$port_chain\] rx${port}_data\[*\] rx${port}_k\[*\]"]
  set_input_delay {*}$rx_outside -max $tester_budget $rx_inputs
  set_input_delay {*}$rx_outside -min 0.0 $rx_inputs
  set chain_outputs [get_ports "scan_out\[$top_chain\] scan_out\[$port_chain\]"]
  set_output_delay {*}$rx_outside -max $tester_budget $chain_outputs
  set_output_delay {*}$rx_outside -min 0.0 $chain_outputs
}

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_core_n rst_rx*_n}]
# In test mode the reset pins reach every flop directly. The tester holds them during shift, so
# they only need to settle within the shift period less the tester's own 10 ns.
set_max_delay -ignore_clock_latency -from $reset_inputs [expr {$shift_period - $tester_budget}]
# No hold relation exists between a reset pin and any clock.
set_false_path -hold -from $reset_inputs
