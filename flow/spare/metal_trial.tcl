# METAL-ONLY TRIAL
# One spare buffer is spliced in front of one logic input near it, on the final database, with
# every cell left where it is and the fill kept, and only the touched nets are routed again. The
# function does not change (a buffer in a wire), so sign-off can judge the result against the
# start database with its frozen base layers and against the synthesized netlist with equiv.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TRIAL_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare [$block findInst $::env(TRIAL_SPARE)]
if { $spare == "NULL" || [[$spare getMaster] getName] != "sg13g2_buf_1" } {
  utl::error FLW 970 "No spare buffer $::env(TRIAL_SPARE)"
}
lassign [$spare getLocation] spare_x spare_y

# LOAD PIN
# The nearest logic input within TRIAL_RADIUS whose net has one driver, no port and no clock,
# and whose pin has over TRIAL_SETUP ns of setup and TRIAL_HOLD ns of hold slack without wires.
set radius [expr { $::env(TRIAL_RADIUS) * $dbu }]
set best ""
set best_distance 1e18
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if { [string match "spare_g*" $name] || ![[$inst getMaster] isCore] || [$inst isDoNotTouch] } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
  if { $distance > $radius || $distance >= $best_distance } {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" || [$net isDoNotTouch]
         || [llength [$net getBTerms]] > 0 || [$net getFirstOutput] == "NULL" } {
      continue
    }
    if { [[$iterm getMTerm] getName] in { CLK SCD SCE RESET_B GATE } } {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getMaster]
    if { [string match "*tie*" [$driver getName]] || [string match "*gcp*" [$driver getName]] } {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { $setup == "INF" || $hold == "INF" || $setup < $::env(TRIAL_SETUP) || $hold < $::env(TRIAL_HOLD) } {
      continue
    }
    set best $iterm
    set best_distance $distance
    break
  }
}
if { $best == "" } {
  utl::error FLW 971 "No logic input within $::env(TRIAL_RADIUS) um of $::env(TRIAL_SPARE) meets the slack bounds"
}
set load_net [$best getNet]
set load_name "[[$best getInst] getName]/[[$best getMTerm] getName]"
utl::info FLW 972 "trial: $::env(TRIAL_SPARE) goes in front of $load_name on [$load_net getName], [format %.1f [expr { $best_distance / double($dbu) }]] um away"

# SPLICE
global_route -start_incremental
set spare_input [$spare findITerm A]
set tie_net [$spare_input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$spare_input disconnect
$spare_input connect $load_net
set new_net [odb::dbNet_create $block "spare_trial_net"]
[$spare findITerm X] connect $new_net
$best disconnect
$best connect $new_net
$tie_net setDoNotTouch 1
$spare setDoNotTouch 1

# REROUTE
# The tie net lost a pin and the load net changed its loads, so both lose their wires with the
# new net; nothing else moves, and the fill stays.
foreach net [list $load_net $tie_net] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/trial_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/trial_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 973 "nets are left unrouted after the trial"
}
check_placement -verbose

# WRITE
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(TRIAL_SDC_OUT) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(TRIAL_SDC_OUT) $::env(RESULTS_DIR)/6_final.sdc
utl::info FLW 974 "trial written: $load_name behind $::env(TRIAL_SPARE)"
