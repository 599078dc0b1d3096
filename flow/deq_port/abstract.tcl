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

# ANTENNA FIGURES
# write_abstract_lef gives the pins no antenna figures, so no check at the top would see the gates
# behind the partition's inputs: the strict antenna deck found a ratio of 224 at a gate 20 um
# behind the pin hub_phase[4] on the fifth pass's top, which the router's check passed
# (runs/signoff_pass6.rst). Each input pin gets the gate area of the cells that its net drives
# inside the partition, with the kit's oxide model, so that the top's antenna checks and repairs
# count those gates as they count a standard cell's.
# The gate areas come from the cells' LEF, since odb gives its antenna models to Tcl without them.
proc lef_gate_areas { path } {
  set areas [dict create]
  set macro ""
  set pin ""
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^MACRO (\S+)} $line -> macro] } {
      continue
    }
    if { [regexp {^  PIN (\S+)} $line -> pin] } {
      continue
    }
    if { [regexp {^\s+ANTENNAGATEAREA ([0-9.]+)} $line -> area] } {
      set key $macro/$pin
      if { ![dict exists $areas $key] || [dict get $areas $key] < $area } {
        dict set areas $key $area
      }
    }
  }
  close $file
  return $areas
}
set cell_areas [lef_gate_areas $::env(SC_LEF)]
if { [dict size $cell_areas] == 0 } {
  utl::error FLW 938 "no ANTENNAGATEAREA in $::env(SC_LEF)"
}
set block [ord::get_db_block]
set gate_areas [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set area 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set key [[$iterm getInst] getMaster]
    set key [$key getName]/[[$iterm getMTerm] getName]
    if { [dict exists $cell_areas $key] } {
      set area [expr { $area + [dict get $cell_areas $key] }]
    }
  }
  if { $area > 0 } {
    dict set gate_areas [$bterm getName] $area
  }
}
set lef_path $::env(ABSTRACT_DIR)/$design.lef
set file [open $lef_path]
set text [read $file]
close $file
set written 0
dict for { name area } $gate_areas {
  set start [string first "\n  PIN $name\n" $text]
  if { $start < 0 } {
    utl::error FLW 935 "pin $name is not in $lef_path"
  }
  set use [string first "\n    USE " $text $start]
  set end [string first "\n" $text [expr { $use + 1 }]]
  if { $use < 0 || $end < 0 } {
    utl::error FLW 936 "pin $name has no USE line in $lef_path"
  }
  set lines [format "\n    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA %.4f ;" $area]
  set text "[string range $text 0 [expr { $end - 1 }]]$lines[string range $text $end end]"
  incr written
}
set file [open $lef_path w]
puts -nonewline $file $text
close $file
utl::info FLW 937 "$written input pins of [llength [$block getBTerms]] given their gate area in $lef_path"
