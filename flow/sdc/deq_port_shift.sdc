# CLOCKS
# The tester drives both clock pins at 25 MHz during shift.
set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_rx -period $shift_period [get_ports clk_rx]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_rx}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_rx}]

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
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set rx_outside [at_mean_arrival clk_rx]
set tester_budget 10.0

# CORE CHAIN AND CORE PORTS
set core_inputs [get_ports {scan_in[0] hub_strobe hub_hf_start hub_phase[*] chn_target[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out[0] ul_valid ul_sof ul_carrier[*] ul_i[*] ul_q[*] chn_delay[*] chn_delay_valid chn_ready cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# RECEIVE CHAIN AND RECEIVE PORTS
set rx_inputs [get_ports {scan_in[1] rx_data[*] rx_k[*]}]
set_input_delay {*}$rx_outside -max $tester_budget $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs
set_output_delay {*}$rx_outside -max $tester_budget [get_ports {scan_out[1]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[1]}]

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_core_n rst_rx_n}]
# In test mode the reset pins reach every flop directly. The tester holds them during shift, so
# they only need to settle within the shift period less the tester's own 10 ns.
set_max_delay -ignore_clock_latency -from $reset_inputs [expr {$shift_period - $tester_budget}]
# No hold relation exists between a reset pin and any clock.
set_false_path -hold -from $reset_inputs

# RECEIVE TO CORE CROSSINGS
# Functional paths between the domains carry nothing during shift, since every chain stays in one
# domain. They are bounded by one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core] $shift_period
# The tester clocks are not timed against each other, so no hold relation holds across domains.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
