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
set design $::env(DESIGN_NAME)
set library $::env(ABSTRACT_DIR)/${design}_$::env(CORNER_NAME).lib
write_timing_model -scene $corner -library_name ${design}_$::env(CORNER_NAME) $library

# RESET ARCS
# write_timing_model turns the recovery and removal checks behind the reset pins into setup and
# hold arcs. At the level above, check_setup then lists those pins as unconstrained, because a
# reset port has no clocked arrival and only its set_max_delay bounds it. The arcs get their
# asynchronous types back here, once every path from the pin is known to end on an asynchronous
# pin: a flop's RESET_B, or the reset pin of a partition, whose own view checks it by recovery.
set reset_ports {}
foreach port [get_ports rst_*_n] {
  lappend reset_ports [get_full_name $port]
}
if { [llength $reset_ports] == 0 } {
  utl::error FLW 930 "$design has no reset port rst_*_n"
}
foreach port $reset_ports {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { [llength $paths] == 0 } {
    utl::error FLW 931 "$port reaches no timing check"
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    # The router's antenna diodes on the reset nets end paths that carry no check.
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $endpoint] ref_name]]
    if { [$master getType] == "CORE_ANTENNACELL" } {
      continue
    }
    set asynchronous 0
    set edges [[lindex [$endpoint vertices] 0] in_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] in {recovery removal} } {
        set asynchronous 1
      }
    }
    $edges finish
    if { !$asynchronous } {
      utl::error FLW 932 "$port reaches [get_full_name $endpoint], which is not an asynchronous pin"
    }
  }
}

set file [open $library]
set lines [split [read $file] "\n"]
close $file
set depth 0
set owner ""
set changed [dict create]
set rewritten {}
foreach line $lines {
  if { $owner == "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && $name in $reset_ports } {
    set owner $name
    set depth 0
  }
  if { $owner != "" } {
    if { [regsub {timing_type : setup_(rising|falling);} $line {timing_type : recovery_\1;} line]
         || [regsub {timing_type : hold_(rising|falling);} $line {timing_type : removal_\1;} line] } {
      dict incr changed $owner
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if { $depth == 0 } {
      set owner ""
    }
  }
  lappend rewritten $line
}
foreach port $reset_ports {
  if { ![dict exists $changed $port] } {
    utl::error FLW 933 "no check arc on $port in $library"
  }
  utl::info FLW 934 "$port: [dict get $changed $port] arcs written as recovery or removal"
}
set file [open $library w]
puts -nonewline $file [join $rewritten "\n"]
close $file

# LAYOUT VIEW
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
