# SETUP AND RECOVERY ECO ON THE ROUTED TOP
# The repair after global routing mends setup paths but leaves the recovery paths of the reset
# trees: at global route the core reset reached u_chain_compare through two sg13g2_buf_1 fanout
# buffers that drove 0.27 pF and 0.14 pF with slews of 1.72 ns and 0.90 ns, and missed by 0.13 ns
# (runs/pd_top.rst). This stage finds the setup and recovery misses with the constraints and
# parasitics of a sign-off timing run, and on each missing path gives every combinational cell
# whose output slew is over ECO_SLEW the next stronger cell of its own function in the approved
# kit. Only those cells move, to the nearest free sites; their nets are routed again.
#
# Run by `make eco-top` after `make eco-timing-top`; writes 6_1_fill.odb of the variant eco.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# NAMES
# The sign-off parasitics carry the escaped slashes of kept modules plain (see the partition's ECO).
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
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
if { [info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) != "" } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
  read_spef $::env(ECO_SPEF)
  sta::set_path_divider /
} else {
  # A database without parasitics (a test of this stage before routing) is timed on placement.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set slew_limit $::env(ECO_SLEW)
set max_cells $::env(ECO_MAX_CELLS)

# Paths under ECO_SETUP_MARGIN count as missing, since the flow's extraction after the ECO is close to
# sign-off's but not the same.
set ::eco_margin $::env(ECO_SETUP_MARGIN)
proc setup_misses { } {
  return [find_timing_paths -path_delay max -slack_max $::eco_margin -group_path_count 100000 -endpoint_path_count 1]
}

proc worst_setup { } {
  set worst 1.0e9
  foreach path [setup_misses] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  if { $worst == 1.0e9 } {
    return "none under the margin"
  }
  return "[format %.4f $worst] ns"
}

# The next stronger cell of the same function: sg13g2_<function>_<drive> with the same pins, in the
# approved kit (the run-time views hold no off-list cell).
proc stronger_master { master } {
  if { ![regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> base drive] } {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if { [regexp "^${base}_(\\d+)\$" [$candidate getName] -> other] && $other > $drive && $other < $best_drive } {
        if { [get_lib_cells -quiet [$candidate getName]] == "" } {
          continue
        }
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

proc pin_slew { pin } {
  return [get_property $pin slew_max]
}

# The cells to strengthen: on each missing path, the combinational drivers whose output slew is
# over the limit; sequential cells and the clock network are left alone.
proc weak_drivers { slew_limit } {
  set found {}
  foreach path [setup_misses] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        continue
      }
      if { [pin_slew $pin] <= $slew_limit } {
        continue
      }
      if { [stronger_master $master] == "" } {
        continue
      }
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

set before [worst_setup]
set misses [llength [setup_misses]]
utl::info FLW 980 "$misses setup and recovery misses before the ECO, worst $before"
foreach path [lrange [setup_misses] 0 19] {
  utl::info FLW 981 "before: [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
}

if { ![info exists ::env(ECO_NO_ROUTE)] } {
  remove_fillers
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set original_instances [$block getInsts]
set original_status [dict create]
foreach inst $original_instances {
  dict set original_status [$inst getName] [$inst getPlacementStatus]
}

# STRENGTHEN
# Each round strengthens the weak drivers of the paths that still miss, by one drive step, until
# none misses, none is left to strengthen, or ECO_MAX_CELLS cell changes are made.
set changed [dict create]
set touched_nets {}
set changes 0
for { set round 1 } { $round <= 4 } { incr round } {
  set weak [weak_drivers $slew_limit]
  if { [llength $weak] == 0 } {
    break
  }
  foreach inst $weak {
    if { $changes >= $max_cells } {
      break
    }
    set old [[$inst getMaster] getName]
    set new [stronger_master [$inst getMaster]]
    replace_cell [$inst getName] [$new getName]
    utl::info FLW 982 "round $round: [$inst getName] $old -> [$new getName]"
    dict set changed [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend touched_nets $net
      }
    }
    incr changes
  }
  if { ![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) == "" } {
    estimate_parasitics -placement
  }
  utl::info FLW 983 "after round $round: worst [worst_setup], [llength [setup_misses]] misses (the nets keep their sign-off parasitics)"
  if { [llength [setup_misses]] == 0 || $changes >= $max_cells } {
    break
  }
}
if { $changes == 0 } {
  utl::warn FLW 984 "no cell to strengthen on the missing paths"
}

# LEGALIZE
# Only the changed cells may move, so every other cell is locked around the placer and then
# given its status back.
foreach inst $original_instances {
  if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $original_instances {
  $inst setPlacementStatus [dict get $original_status [$inst getName]]
}
check_placement -verbose

if { [info exists ::env(ECO_NO_ROUTE)] } {
  estimate_parasitics -placement
  utl::info FLW 985 "$changes cells strengthened; on placement parasitics: worst [worst_setup] (no routing in this test)"
  exit
}

# REROUTE
foreach net [lsort -unique $touched_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
# The changed nets are routed with the reroute stage's cap, and what the router leaves is routed
# again in its rounds (reroute.tcl).
set ::reroute_standalone 1
source $::env(PROJECT_ROOT)/flow/deq_top/reroute.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}[::reroute_args]
lassign [::reroute_rounds $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(REROUTE_ROUNDS) eco] left report
utl::info FLW 988 "$left router violations after the ECO's routing"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 986 "nets are left unrouted after the ECO"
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
file copy -force $::env(ECO_SDC_OUT) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC_OUT) $::env(RESULTS_DIR)/6_final.sdc
set renamed [plain_names $block]

# CHECK
# The new wires are extracted with the flow's own rules; sign-off is the judge.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_check.spef
read_spef $::env(RESULTS_DIR)/eco_check.spef
utl::info FLW 987 "$changes cells strengthened ([join [dict keys $changed] { }]); worst setup after the ECO [worst_setup], [llength [setup_misses]] misses"
