source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints are read without set_driving_cell, because write_timing_model would
# otherwise count the port's driver into every arc.
set sdc [open $::env(ABSTRACT_SDC)]
set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
set filtered [open $::env(ABSTRACT_DIR)/abstract.sdc w]
puts $filtered $text
close $filtered
read_sdc $::env(ABSTRACT_DIR)/abstract.sdc

if { [info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)] } {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name deq_port_$::env(CORNER_NAME) \
  $::env(ABSTRACT_DIR)/deq_port_$::env(CORNER_NAME).lib

# LAYOUT VIEW
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/deq_port.lef
