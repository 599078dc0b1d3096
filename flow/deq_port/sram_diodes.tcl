# DIODES AT THE SRAM INPUTS
# The SRAM's LEF gives each input pin its gate area and 3.91 to 4.14 um2 of partial metal on
# Metal2, and the router's antenna check and repair judge the nets with these figures. The
# project's strict antenna deck reads the SRAM's own layout, and in runs release_2_1b, release_2_1c
# and release_2_1f it read a cumulative Metal1 to Metal3 ratio of 210 against 200 at two gates
# inside banks 0 and 2 behind A_DIN[20], with no diffusion joined at or below Metal3, where the
# router, the kit's deck and the sign-off's antenna check all passed the net. So every SRAM input
# that logic drives (tie nets and the clock excepted) gets an sg13g2_antennanp just outside the
# macro's halo, beside the pin, where the router joins it to the pin on the lower metals. The
# stage runs after the last timing repair at global route, so that no later buffer comes between
# a diode and its pin; the ECO's hold cells sit at the pin they delay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode == "NULL" } {
  utl::error FLW 960 "No sg13g2_antennanp in the cell views"
}
set offset [expr { round(($::env(MACRO_HALO) + 1.0) * $dbu) }]

global_route -start_incremental
set macros 0
set diodes 0
set skipped_ties 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ni { SIGNAL RESET SCAN } } {
      continue
    }
    if { [llength [$net getBTerms]] == 0 } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        utl::error FLW 961 "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which nothing drives"
      }
      if { [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]] } {
        incr skipped_ties
        continue
      }
    }
    # The diode goes into the first free row outside the halo on the pin's edge of the macro.
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$diode getWidth] / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    if { $y - [$box yMin] < [$box yMax] - $y } {
      set y [expr { [$box yMin] - $offset - [$diode getHeight] }]
    } else {
      set y [expr { [$box yMax] + $offset }]
    }
    set name "sram_diode_$diodes"
    set cell [odb::dbInst_create $block $diode $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diodes
  }
}
if { $macros == 0 || $diodes == 0 } {
  utl::error FLW 962 "SRAM diodes: $macros macros and $diodes diodes, which the partition cannot have"
}
utl::info FLW 963 "SRAM diodes: $diodes diodes beside the logic-driven inputs of $macros macros ($skipped_ties tie inputs left out)"

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sram_diodes.rpt
