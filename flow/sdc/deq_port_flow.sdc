source $::env(PROJECT_ROOT)/flow/sdc/deq_port_func.sdc

# TEST PINS
# scan_en and test_mode change only while the tester shifts at 25 MHz, and they reach every domain.
# Sign-off holds them by case analysis. Here they are launched with the core clock, and one bound of
# half the shift period replaces the clock relation, so that the flow builds their trees and
# repairs the scan paths without timing them at the core period.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside 0.0 $test_pins
set_max_delay -ignore_clock_latency -from $test_pins 20.0
# The pins are static while any clock runs, so they have no hold relation to it.
set_false_path -hold -from $test_pins
