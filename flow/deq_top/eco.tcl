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
# Setup is judged with the project's functional constraints, as sign-off reads them once the tree
# is built, and the parasitics of the sign-off run at the slow corner.
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
read_spef $::env(ECO_SPEF)
sta::set_path_divider /

remove_fillers
set original_instances [$block getInsts]
set original_status [dict create]
foreach inst $original_instances {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
}

# ANTENNA DIODES
# The router converged before any diode could be added after it, so the nets that break a ratio on
# their detailed routes get their diodes here.
# Each repair aims ECO_ANTENNA_MARGIN percent under the ratios, so that a net near a ratio on the
# router's check gets its diode too: the strict antenna deck counts a net's protection only where
# the diode joins it at or below each layer, and read three nets over 200 on the second round's
# top where the router's check read two (runs/signoff_pass6.rst).
# The repair's own -ratio_margin acts only on global routes, and on the routed top it found no
# net to mend at 20% or 50% (runs/signoff_pass6.rst), so the technology's area ratios are
# lowered by the margin in this session instead, and put back before the database is written.
set antenna_margin $::env(ECO_ANTENNA_MARGIN)
set antenna_rules {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set rule [$layer getDefaultAntennaRule]
  if { $rule != "NULL" && [$rule isValid] } {
    lappend antenna_rules $rule [$rule getCAR] [$rule getPAR]
  }
}
proc scale_antenna_rules { rules factor } {
  foreach { rule car par } $rules {
    $rule setCAR [expr { $car * $factor }]
    $rule setPAR [expr { $par * $factor }]
  }
}
set antenna_before [check_antennas]
utl::info FLW 980 "$antenna_before nets break the antenna ratios before the ECO"
scale_antenna_rules $antenna_rules [expr { 1.0 - $antenna_margin / 100.0 }]
set antenna_near [check_antennas]
utl::info FLW 990 "$antenna_near nets break the antenna ratios less $antenna_margin% before the ECO"
if { $antenna_near > 0 } {
  repair_antennas
}

# The new nets are routed by an incremental global route.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched_nets {}

# LONG WIRES BEHIND WEAK CELLS
# On the paths short of ECO_SETUP_MARGIN at sign-off, a stage that takes more than ECO_STAGE_DELAY
# ns is a weak cell driving a long routed wire (an sg13g2_o21ai_1 drove 191 fF at 2.8 ns slew on
# the worst path of the fifth pass). A stronger cell loads the stage before it, so an ECO_BUFFER
# is put right beside the driver instead, to drive the wire, and the net is routed again. The
# sign-off parasitics still hold for every other net.
set margin $::env(ECO_SETUP_MARGIN)
set dbu [$block getDbUnitsPerMicron]
set buffered [dict create]
set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
set worst [expr { [llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none" }]
utl::info FLW 981 "[llength $paths] paths short of $margin ns at sign-off, worst $worst ns"
foreach path $paths {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" && ![get_property $pin is_port] && [get_property $pin direction] == "output"
         && $arrival - $previous > $::env(ECO_STAGE_DELAY) } {
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if { ![dict exists $buffered $net_name] && ![regexp {dfr|sdf|slgcp} $master] } {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set location [[sta::sta_to_db_pin $pin] getAvgXY]
        set name eco_wire_[dict size $buffered]
        insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $loads \
          -location [list [expr { [lindex $location 1] / double($dbu) }] [expr { [lindex $location 2] / double($dbu) }]] \
          -buffer_name $name -net_name ${name}_net
        dict set buffered $net_name $name
        lappend touched_nets [sta::sta_to_db_net $net]
      }
    }
    set previous $arrival
  }
}
utl::info FLW 982 "[dict size $buffered] long wires given an $::env(ECO_BUFFER) at their driver"

# LONG WIRES OVER THE LOAD OR SLEW LIMIT
# Each driver that sign-off finds over the load limit, and the driver of each pin over the slew
# limit, gets an ECO_BUFFER halfway between it and its loads, so that each half of the wire is
# driven on its own.
set electrical [dict create]
foreach report $::env(ECO_ELECTRICAL) {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      dict set electrical $name 1
    }
  }
  close $stream
}
set repeated 0
foreach name [dict keys $electrical] {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if { [dict exists $buffered $net_name] } {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  # An output port is a load too: the fifth pass's last load miss was the buffer of the port
  # ul3_valid, 1.25 mm from its pin, whose net has no other load.
  set ports {}
  foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend ports $bterm
    }
  }
  if { $driver == "" || [llength $loads] + [llength $ports] == 0 } {
    continue
  }
  if { [llength $ports] > 0 && [llength $loads] > 0 } {
    utl::warn FLW 988 "$net_name drives cells and an output port, and gets no repeater"
    continue
  }
  set start [[sta::sta_to_db_pin $driver] getAvgXY]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set location [[sta::sta_to_db_pin $load] getAvgXY]
    set sum_x [expr { $sum_x + [lindex $location 1] }]
    set sum_y [expr { $sum_y + [lindex $location 2] }]
  }
  foreach bterm $ports {
    set box [$bterm getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [expr { [llength $loads] + [llength $ports] }]
  set x [expr { ([lindex $start 1] + $sum_x / $count) / 2.0 / $dbu }]
  set y [expr { ([lindex $start 2] + $sum_y / $count) / 2.0 / $dbu }]
  set name eco_wire_[dict size $buffered]
  if { [llength $ports] > 0 } {
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $net -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
  }
  dict set buffered $net_name $name
  lappend touched_nets [sta::sta_to_db_net $net]
  incr repeated
}
utl::info FLW 986 "[dict size $electrical] pins over the load or slew limit, $repeated wires given a repeater halfway"
set left [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
utl::info FLW 987 "[llength $left] setup misses left before the new wires are routed"

# LEGALIZE
# Only the new buffers and diodes may move, so every other cell is locked around the placer and
# then given its status back.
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
# The buffered nets are routed again, and the router is asked to keep the rest.
foreach net [lsort -unique $touched_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 983 "[llength [lsort -unique $touched_nets]] buffered nets to be routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 1
set antenna_after [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
utl::info FLW 984 "$antenna_after nets break the antenna ratios less $antenna_margin% after the ECO"

# The new wires can break a ratio themselves (48 nets before the first round of the fifth pass, 5
# after it, 2 after the second). Diodes then go on those nets, again against the ratios less
# ECO_ANTENNA_MARGIN percent, and the router routes what changed, up to ECO_ANTENNA_ROUNDS times.
for { set round 1 } { $antenna_after > 0 && $round <= $::env(ECO_ANTENNA_ROUNDS) } { incr round } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1 -drc_report_iter_step 1
  set antenna_after [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]
  utl::info FLW 989 "antenna round $round: $antenna_after nets break the antenna ratios less $antenna_margin%"
}
scale_antenna_rules $antenna_rules 1.0
set antenna_final [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_final.log]
utl::info FLW 991 "$antenna_final nets break the antenna ratios after the ECO"
if { ![design_is_routed] } {
  utl::error FLW 985 "nets are left unrouted after the ECO"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# WRITE
foreach {object name} $renamed {
  $object rename $name
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
exec cp $::env(ECO_SDC_OUT) $::env(RESULTS_DIR)/6_1_fill.sdc
exec cp $::env(ECO_SDC_OUT) $::env(RESULTS_DIR)/6_final.sdc
