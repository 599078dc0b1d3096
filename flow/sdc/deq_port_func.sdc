# CLOCKS
set core_period 7.272
set rx_period 8.138

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rx]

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
# Every link to the top runs from a top register to a register behind the pin here, so the
# top takes 60% of the period for its clock-to-output and up to 1.7 mm of buffered route.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set rx_outside [at_mean_arrival clk_rx]
set core_budget [expr {0.60 * $core_period}]
set rx_budget [expr {0.60 * $rx_period}]

# RECEIVE LINK
set rx_inputs [get_ports {rx_data[*] rx_k[*]}]
set_input_delay {*}$rx_outside -max $rx_budget $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs

# UPLINK
set ul_outputs [get_ports {ul_valid ul_sof ul_carrier[*] ul_i[*] ul_q[*]}]
set_output_delay {*}$core_outside -max $core_budget $ul_outputs
set_output_delay {*}$core_outside -min 0.0 $ul_outputs

# HUB, CHAIN AND CONFIGURATION LINKS
set link_inputs [get_ports {hub_strobe hub_hf_start hub_phase[*] chn_target[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -max $core_budget $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs

set link_outputs [get_ports {chn_delay[*] chn_delay_valid chn_ready cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core_outside -max $core_budget $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# SCAN PORTS
# scan_en and test_mode are held by case analysis in every mode, and bounded in deq_port_flow.sdc
# for the flow.
set_input_delay {*}$core_outside -max $core_budget [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -max $rx_budget [get_ports {scan_in[1]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max $core_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -max $rx_budget [get_ports {scan_out[1]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[1]}]

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_core_n rst_rx_n}]
# The resets assert at any time and release through a two-flop synchronizer in each domain,
# so a bound of one core period is enough.
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
# No hold relation exists between a reset pin and any clock.
set_false_path -hold -from $reset_inputs

# RECEIVE TO CORE CROSSINGS
# The Gray write pointer, the marker toggle and the lock flag enter through two-flop synchronizers,
# and the held marker registers are read two core cycles after the toggle. One core period keeps
# the pointer bits within one core sample of each other.
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core] $core_period
# The clocks are unrelated, so the synchronizers and not a hold check guard these paths.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
