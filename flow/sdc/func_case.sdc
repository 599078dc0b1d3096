# FUNCTIONAL MODE
# Scan is off and every reset goes through its synchronizer in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is tied low on the board in functional operation.
set_case_analysis 0 [get_ports test_mode]
