# REROUTE ROUNDS
# The router is capped at DETAILED_ROUTE_END_ITERATION, since uncapped it sat for more than an hour
# on one worker once few violations were left at the channel mouths (runs/pd_top.rst). What the
# capped router leaves is mended here: every signal net named in the
# router's last violation report loses its wires, keeps its global-route guides, and is routed
# again with every other wire in place. This repeats up to REROUTE_ROUNDS times while violations
# remain. The database as the capped router left it is written first, as 5_2_route_capped.odb,
# so that a round that fails loses no routing.
#
# Sourced as the flow's POST_DETAIL_ROUTE_TCL, or by reroute_stage.tcl on a routed database.

proc ::reroute_read_report { report } {
  if { ![file exists $report] } {
    utl::error FLW 970 "no router violation report $report"
  }
  set block [ord::get_db_block]
  set violations 0
  set nets {}
  set unknown {}
  set f [open $report]
  while { [gets $f line] >= 0 } {
    if { [regexp {^\s*violation type:} $line] } {
      incr violations
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> srcs] } {
      foreach src [regexp -all -inline {\S+} $srcs] {
        if { ![regexp {^net:(.+)$} $src -> name] } {
          continue
        }
        set net [$block findNet $name]
        if { $net == "NULL" } {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if { $net == "NULL" } {
          lappend unknown $name
          continue
        }
        if { [$net getSigType] in {POWER GROUND} } {
          continue
        }
        lappend nets $net
      }
    }
  }
  close $f
  # A name that is not found, or a violation with no signal net, leaves that violation to the
  # next round or to sign-off; it does not stop the stage, whose routing is already written.
  if { [llength $unknown] > 0 } {
    utl::warn FLW 971 "[llength $unknown] net names of $report are not in the design: [lrange $unknown 0 9]"
  }
  if { $violations > 0 && [llength $nets] == 0 } {
    utl::warn FLW 972 "$violations violations in $report name no signal net"
  }
  return [list $violations [lsort -unique $nets]]
}

# From the same wires, the router repeats itself exactly: on a test database a round that
# rerouted the 1,123 nets of 1,530 violations ended on the same 1,530. Each round therefore
# gives the router another seed for the order in which it rips up and reroutes.
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) != "" } {
  set ::reroute_seed $::env(OR_SEED)
} else {
  set ::reroute_seed 0
}

# Each round stops after REROUTE_END_ITERATION iterations of the router (the flow's cap where it
# is not set). The early iterations rip up little and end quickly; the later ones, with few
# violations left, once sat on one worker for more than an hour.
proc ::reroute_args { } {
  set args [list -verbose 1]
  foreach var {REROUTE_END_ITERATION DETAILED_ROUTE_END_ITERATION} {
    if { [info exists ::env($var)] && $::env($var) != "" } {
      lappend args -droute_end_iter $::env($var)
      break
    }
  }
  return $args
}

proc ::reroute_rounds { first_report rounds tag } {
  set report $first_report
  set args [::reroute_args]
  for { set round 1 } { $round <= $rounds } { incr round } {
    lassign [::reroute_read_report $report] violations nets
    utl::info FLW 973 "reroute round $tag$round: $violations violations on [llength $nets] signal nets in [file tail $report]"
    if { $violations == 0 || [llength $nets] == 0 } {
      return [list $violations $report]
    }
    foreach net $nets {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set report $::env(REPORTS_DIR)/5_route_drc_reroute$tag$round.rpt
    detailed_route -output_drc $report {*}$args -or_seed [expr { $::reroute_seed + $round }]
    # Each round's routing is kept, so that a stopped stage can go on from its last round.
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_reroute$tag$round.odb
  }
  lassign [::reroute_read_report $report] violations nets
  utl::info FLW 974 "after $rounds reroute rounds: $violations violations on [llength $nets] signal nets"
  return [list $violations $report]
}

# Antenna diodes added after routing move the cells beside them, and the router then starts
# again from thousands of violations: on the top, 160 diodes for 68 nets after the ninth
# iteration gave 10,888 violations at the next first iteration (runs/pd_top.rst). The rounds
# therefore come first, then one antenna round, and then the rounds again on what it leaves.
proc ::reroute_stage { first_report } {
  lassign [::reroute_rounds $first_report $::env(REROUTE_ROUNDS) ""] left report
  if { [check_antennas] } {
    repair_antennas
    set report $::env(REPORTS_DIR)/5_route_drc_reroute_antenna.rpt
    detailed_route -output_drc $report {*}[::reroute_args]
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_reroute_antenna.odb
    lassign [::reroute_read_report $report] left nets
    utl::info FLW 975 "after the antenna round: $left violations"
    lassign [::reroute_rounds $report $::env(REROUTE_ROUNDS) a] left report
  }
  return $left
}

if { [info exists ::env(REROUTE_ROUNDS)] && $::env(REROUTE_ROUNDS) > 0 && ![info exists ::reroute_standalone] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_capped.odb
  ::reroute_stage $::env(REPORTS_DIR)/5_route_drc.rpt
}
