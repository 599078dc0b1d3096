source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# NAMES
# The tree builder escapes the slashes in names under a kept module, and the sign-off parasitics
# carry them plain. The names are made plain for this session and put back before writing.
set block [ord::get_db_block]
proc plain_names { block } {
  set renamed {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if { [regsub -all {\\/} $name / plain] } {
      $object rename $plain
      lappend renamed $object $name
    }
  }
  return $renamed
}
set renamed [plain_names $block]

# SIGN-OFF TIMING VIEW
# The endpoints are found with the constraints and parasitics of the sign-off run itself, at one
# corner and one mode, so that the list matches what sign-off reported.
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
read_spef $::env(ECO_SPEF)
sta::set_path_divider /

set margin $::env(ECO_HOLD_MARGIN)
set buffer_cell $::env(ECO_BUFFER)
if { [[ord::get_db] findMaster $buffer_cell] == "NULL" } {
  utl::error FLW 940 "$buffer_cell is not in the approved kit"
}

# A path from an input port is held to ECO_PORT_HOLD_THRESHOLD: zero in the partition, since its
# hold in the top is set by the port budget and the top's own cells, and the threshold itself in
# the top, whose input paths flat timing reads about 0.02 ns worse than the top's sign-off run.
proc hold_misses { threshold { port_threshold 0 } } {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $threshold \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if { [get_property $pin is_port] && $slack < 0 } {
      utl::error FLW 941 "hold miss at port [get_full_name $pin] needs a budget change, not a cell"
    }
    if { [get_property $pin is_port] } {
      continue
    }
    if { [get_property [get_property $path startpoint] is_port] && $slack >= $port_threshold } {
      continue
    }
    lappend misses [list [get_full_name $pin] $slack]
  }
  return $misses
}

proc hold_slack { pin } {
  set path [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1]
  return [get_property $path slack]
}

# The endpoints under ECO_HOLD_THRESHOLD are mended, each of them up to the margin. The threshold
# stands above zero because the partition's clock port is ideal in its own sign-off run, while in
# the top the port is driven by the top's tree and its clock paths are derated back to the top's
# common buffer: flat timing read the partition's scan paths into hop_sum 0.03 ns worse there
# than alone (runs/signoff_pass6.rst).
set threshold $::env(ECO_HOLD_THRESHOLD)
if { $threshold > $margin } {
  utl::error FLW 950 "ECO_HOLD_THRESHOLD $threshold is above ECO_HOLD_MARGIN $margin"
}
set port_threshold $::env(ECO_PORT_HOLD_THRESHOLD)
if { $port_threshold > $threshold } {
  utl::error FLW 951 "ECO_PORT_HOLD_THRESHOLD $port_threshold is above ECO_HOLD_THRESHOLD $threshold"
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set original_instances [$block getInsts]
set original_status [dict create]
foreach inst $original_instances {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
}
set dbu [$block getDbUnitsPerMicron]
set touched_nets {}
set new_cells {}

# CLOCK PINS OVER THE SLEW LIMIT
# Sign-off holds every register's clock pin to 150 ps of slew at the typical corner, which this
# session does not load. A pin that the typical timing of the slack run (ECO_CLOCK_TSV) gives over
# ECO_CLOCK_SLEW gets an ECO_CLOCK_BUFFER halfway along the wire from its tree buffer, and the
# buffer drives only the pins over the limit. It goes in ahead of the hold repair, so that the
# hold misses are found with it. The first release 2.2 top had two such pins: port 0's rx reset
# synchronizer, 950 um from its leaf buffer, at 178 ps.
if { [info exists ::env(ECO_CLOCK_TSV)] && $::env(ECO_CLOCK_TSV) != "" } {
  set clock_buffer $::env(ECO_CLOCK_BUFFER)
  if { [[ord::get_db] findMaster $clock_buffer] == "NULL" } {
    utl::error FLW 956 "$clock_buffer is not in the approved kit"
  }
  set slow_pins [dict create]
  set stream [open $::env(ECO_CLOCK_TSV)]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line "\t"]
    if { [lindex $fields 0] != "register" || [llength $fields] != 8 } {
      continue
    }
    lassign $fields - name on_macro tied clocked ideal rise fall
    if { $on_macro != 0 || $clocked != 1 || max($rise, $fall) <= $::env(ECO_CLOCK_SLEW) } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      utl::error FLW 957 "clock pin $name of $::env(ECO_CLOCK_TSV) is not in the database"
    }
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  close $stream
  set clock_count 0
  dict for {net_name pins} $slow_pins {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set start [[sta::sta_to_db_pin $driver] getAvgXY]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set location [[sta::sta_to_db_pin $pin] getAvgXY]
      set sum_x [expr { $sum_x + [lindex $location 1] }]
      set sum_y [expr { $sum_y + [lindex $location 2] }]
    }
    set x [expr { ([lindex $start 1] + $sum_x / [llength $pins]) / 2.0 / $dbu }]
    set y [expr { ([lindex $start 2] + $sum_y / [llength $pins]) / 2.0 / $dbu }]
    set name eco_clock_$clock_count
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    lappend touched_nets [sta::sta_to_db_net $net]
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    lappend new_cells [get_full_name [get_cells -of_objects $driver]]
    utl::info FLW 958 "$net_name: [llength $pins] clock pins behind $name at ([format %.1f $x], [format %.1f $y]) um"
    incr clock_count
  }
  utl::info FLW 959 "$clock_count clock wires over $::env(ECO_CLOCK_SLEW) ns of slew at the typical corner given a buffer"
}

set misses [hold_misses $threshold $port_threshold]
utl::info FLW 942 "[llength $misses] endpoints under the hold threshold of $threshold ns before the ECO"
foreach miss $misses {
  utl::info FLW 943 "before: [lindex $miss 0] [format %.4f [lindex $miss 1]]"
}
if { [llength $misses] > $::env(ECO_MAX_ENDPOINTS) } {
  utl::error FLW 944 "[llength $misses] hold misses is more than a cell ECO should mend"
}
set endpoints [lmap miss $misses { lindex $miss 0 }]


# DELAY CELLS
# Each cell goes on the data pin alone, so that no other load of the net sees the delay. An
# endpoint that is still short after one cell gets another in front of it, up to ECO_MAX_CELLS.
set count 0
set short $endpoints
for { set round 0 } { $round < $::env(ECO_MAX_CELLS) && [llength $short] > 0 } { incr round } {
  foreach endpoint $short {
    set pin [get_pins $endpoint]
    set net [get_nets -of_objects $pin]
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    set name eco_hold_$count
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [expr {[lindex $location 1] / double($dbu)}] [expr {[lindex $location 2] / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    lappend touched_nets [sta::sta_to_db_net $net]
    # insert_buffer puts the cell in the endpoint's module and numbers its name, so the name is
    # read back from the driver of the endpoint.
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend new_cells [get_full_name [get_cells -of_objects $driver]]
    incr count
  }
  set short {}
  foreach endpoint $endpoints {
    set slack [hold_slack $endpoint]
    utl::info FLW 949 "round [expr {$round + 1}]: $endpoint [format %.4f $slack] (no wire on the new nets)"
    if { $slack < $margin } {
      lappend short $endpoint
    }
  }
}

# WIRES OVER THE LOAD LIMIT
# A driver that sign-off finds over the load limit on the routed base variant, and the driver of a
# pin over the slew limit, gets an ECO_LOAD_BUFFER halfway between it and its loads, so that each
# half of the wire is driven on its own. The first 2.0 database had one: a macro's B_DOUT[23] at
# 65.4 fF against its limit of 64 fF, whose capture register sat at the far end of the wire.
set electrical {}
foreach report $::env(ECO_ELECTRICAL) {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      lappend electrical $name
    }
  }
  close $stream
}
set electrical [lsort -unique $electrical]
set load_buffer $::env(ECO_LOAD_BUFFER)
if { [[ord::get_db] findMaster $load_buffer] == "NULL" } {
  utl::error FLW 952 "$load_buffer is not in the approved kit"
}
set buffered [dict create]
foreach name $electrical {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    utl::error FLW 953 "pin $name of the electrical reports is not in the database"
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if { [dict exists $buffered $net_name] } {
    continue
  }
  if { [llength [[sta::sta_to_db_net $net] getBTerms]] > 0 } {
    utl::error FLW 954 "$net_name over the load or slew limit reaches a port, which needs a floorplan change"
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set start [[sta::sta_to_db_pin $driver] getAvgXY]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set location [[sta::sta_to_db_pin $load] getAvgXY]
    set sum_x [expr { $sum_x + [lindex $location 1] }]
    set sum_y [expr { $sum_y + [lindex $location 2] }]
  }
  set x [expr { ([lindex $start 1] + $sum_x / [llength $loads]) / 2.0 / $dbu }]
  set y [expr { ([lindex $start 2] + $sum_y / [llength $loads]) / 2.0 / $dbu }]
  set buffer_name eco_load_[dict size $buffered]
  insert_buffer -buffer_cell $load_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  lappend touched_nets [sta::sta_to_db_net $net]
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  lappend new_cells [get_full_name [get_cells -of_objects $driver]]
  dict set buffered $net_name $buffer_name
}
utl::info FLW 955 "[llength $electrical] pins over the load or slew limit, [dict size $buffered] wires given a buffer halfway"

# LEGALIZE
# Only the new cells may move, so every other cell is locked around the placer and then given
# its status back.
foreach inst $original_instances {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $original_instances {
  $inst setPlacementStatus [dict get $original_status [$inst getName]]
}
check_placement -verbose

# REROUTE
foreach net [lsort -unique $touched_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 945 "nets are left unrouted after the ECO"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# WRITE
# The database is written before the check, because extraction drops the router's patches and
# the written wires would then break the minimum-area rule.
foreach {object name} $renamed {
  $object rename $name
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC_OUT) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC_OUT) $::env(RESULTS_DIR)/6_final.sdc
set renamed [plain_names $block]

# CHECK
# The new wires are extracted with the flow's own rules, which is close to sign-off but not the
# same, so the margin stays in hand and sign-off is the judge.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_check.spef
read_spef $::env(RESULTS_DIR)/eco_check.spef
foreach endpoint $endpoints {
  utl::info FLW 946 "after: $endpoint [format %.4f [hold_slack $endpoint]]"
}
set left [hold_misses 0]
foreach miss $left {
  utl::warn FLW 947 "hold miss left: [lindex $miss 0] [format %.4f [lindex $miss 1]]"
}
utl::info FLW 948 "[llength $new_cells] cells added ([join $new_cells { }]), [llength $left] hold misses left"
