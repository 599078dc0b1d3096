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

# WEAK DRIVERS
# On each path short of ECO_SETUP_MARGIN, every combinational cell whose stage takes more than
# ECO_STAGE_DELAY ns is given the next drive strength that the approved kit has. The wires stay
# as they are, so the sign-off parasitics still hold for the new sizes.
proc stronger { master } {
  if { ![regexp {^(.*_)(\d+)$} $master -> base size] } {
    return ""
  }
  foreach next { 2 4 8 16 } {
    if { $next > $size && [[ord::get_db] findMaster $base$next] != "NULL" } {
      return $base$next
    }
  }
  return ""
}

set margin $::env(ECO_SETUP_MARGIN)
set resized [dict create]
for { set round 0 } { $round < $::env(ECO_SIZE_ROUNDS) } { incr round } {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  set worst [get_property [lindex $paths 0] slack]
  set changes 0
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous != "" && ![get_property $pin is_port] && [get_property $pin direction] == "output" } {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if { $arrival - $previous > $::env(ECO_STAGE_DELAY) && ![regexp {dfr|sdf|slgcp|dlh|antenna} $master]
             && ![dict exists $resized $name $round] } {
          set next [stronger $master]
          if { $next != "" } {
            replace_cell $inst $next
            dict set resized $name $round $next
            incr changes
          }
        }
      }
      set previous $arrival
    }
  }
  utl::info FLW 981 [format "round %d: %d paths short of %.2f ns, worst %.3f ns, %d cells made stronger" \
    $round [llength $paths] $margin $worst $changes]
  if { $changes == 0 } {
    break
  }
}
set left [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
utl::info FLW 982 "[dict size $resized] cells made stronger, [llength $left] setup misses left on the old wires"

# ANTENNA DIODES
# The router converged before any diode could be added after it, so the nets that break a ratio on
# their detailed routes get their diodes here. The timing is read before the diodes go in, since
# read after them it found no path at all in the first trial (runs/pd_top.rst).
set antenna_before [check_antennas]
utl::info FLW 980 "$antenna_before nets break the antenna ratios before the ECO"
if { $antenna_before > 0 } {
  repair_antennas
}

# LEGALIZE
# Only the resized cells and the new diodes may move, so every other cell is locked around the
# placer and then given its status back.
foreach inst $original_instances {
  if { ![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $original_instances {
  $inst setPlacementStatus [dict get $original_status [$inst getName]]
}
check_placement -verbose

# REROUTE
# The nets of the resized cells are routed again, and the router is asked to keep the rest.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched 0
dict for { name change } $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni { POWER GROUND } && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::info FLW 983 "$touched nets of resized cells to be routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 1
set antenna_after [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
utl::info FLW 984 "$antenna_after nets break the antenna ratios after the ECO"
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
