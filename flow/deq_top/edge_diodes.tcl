# DIODES AT THE PARTITION EDGES
# The partition views carry no antenna figures, so check_antennas cannot see the gates behind a
# partition pin or the top gates that only a partition output drives. Each partition input gets
# a diode just outside the pin, and each top gate that a partition drives gets one beside it.
# They are added once global-route repair is over, so that no later buffer comes between a
# diode and the gate it protects, and their connections are routed incrementally.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode == "NULL" } {
  utl::error FLW 941 "No sg13g2_antennanp in the cell views"
}
set offset [expr { round(($::env(PARTITION_HALO) + 2.0) * $dbu) }]

proc add_diode { block master net x y } {
  set name "edge_diode_[incr ::edge_diode_count]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::edge_diode_count 0
set partitions 0
set input_diodes 0
set load_diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(PARTITION_MASTER) } {
    continue
  }
  incr partitions
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni { SIGNAL CLOCK RESET SCAN } } {
      continue
    }

    # PARTITION INPUTS
    # The diode goes into the first row outside the pin's edge of the partition.
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      if { $y - [$box yMin] < [$box yMax] - $y } {
        set y [expr { [$box yMin] - $offset }]
      } else {
        set y [expr { [$box yMax] + $offset }]
      }
      add_diode $block $diode $net $x $y
      incr input_diodes
      continue
    }

    # GATES DRIVEN BY A PARTITION
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set owner [$load getInst]
        if { ![$load isInputSignal] || [[$owner getMaster] isBlock] } {
          continue
        }
        if { [[$owner getMaster] getName] == [$diode getName] } {
          continue
        }
        lassign [$owner getLocation] x y
        add_diode $block $diode $net $x $y
        incr load_diodes
      }
    }
  }
}

# GATES DRIVEN BY A TOP INPUT PORT
# The router runs the input ports' nets from the die edge to their input buffers in the middle
# strip, and with no diffusion behind the port the whole wire charges the buffer's gate: after nine
# router iterations the bus and register inputs read ratios of 1,190 to 1,290 against 200, which
# global routing does not foresee. Each gate that a top input port drives gets a diode beside it.
set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] ni { SIGNAL RESET SCAN } } {
    continue
  }
  foreach load [$net getITerms] {
    set owner [$load getInst]
    if { ![$load isInputSignal] || [[$owner getMaster] isBlock] } {
      continue
    }
    if { [[$owner getMaster] getName] == [$diode getName] } {
      continue
    }
    lassign [$owner getLocation] x y
    add_diode $block $diode $net $x $y
    incr port_diodes
  }
}
utl::info FLW 944 "Diodes beside $port_diodes gates driven by top input ports"

if { $partitions == 0 } {
  utl::error FLW 942 "No $::env(PARTITION_MASTER) instance to protect"
}
utl::info FLW 943 "Diodes beside $input_diodes partition inputs and $load_diodes gates driven by partitions"

# LEGALIZE, CONNECT AND ROUTE
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

# ANTENNA MARGIN
# The global-route repair of the flow meets the antenna ratios on the global routes; the detailed
# routes are longer: after nine router iterations 68 nets broke the ratios again, and with a
# margin of 25% (3 nets repaired) 59 nets did, most of them between 200 and 300 against 200. The
# routes are repaired once more against the ratios less ANTENNA_MARGIN percent before the router
# starts, since a diode added after the router starts it again (runs/pd_top.rst).
if { [info exists ::env(ANTENNA_MARGIN)] && $::env(ANTENNA_MARGIN) > 0 } {
  repair_antennas -iterations 3 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
}
