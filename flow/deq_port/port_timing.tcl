foreach lib $::env(PORT_TIMING_LIBS) {
  read_liberty $lib
}

# DESIGN
# The routed database with its parasitics, or the timing model alone as the one instance of a
# parent whose ports join the model's pins straight through.
set database [info exists ::env(PORT_TIMING_ODB)]
if { $database } {
  read_db $::env(PORT_TIMING_ODB)
} else {
  read_verilog $::env(PORT_TIMING_NETLIST)
  link_design $::env(PORT_TIMING_TOP)
}

# The constraints are read before the clocks are propagated, so that at_mean_arrival gives the
# ideal edge at the clock port, as abstract.tcl does for write_timing_model. A parent times the
# model against the edge at its clock pin, and only that reference is common to both sessions.
foreach sdc $::env(PORT_TIMING_SDC) {
  read_sdc $sdc
}
if { $database } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PORT_TIMING_SPEF)] 1]
  read_spef $::env(PORT_TIMING_SPEF)
  sta::set_path_divider /
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set out [open $::env(PORT_TIMING_OUT) w]
proc value { number } {
  if { [string is double -strict $number] && abs($number) < 1e6 } {
    return [format %.5f $number]
  }
  return none
}

# SLACK AT EACH PORT
# An input is judged by the paths that start at it, an output by those that end at it, each for
# a rise and a fall at the port. A pin with arcs to several clocks is searched clock by clock.
set clocked [dict create]
foreach pair $::env(PORT_TIMING_CLOCKED) {
  lassign [split $pair :] pin clock
  dict lappend clocked $pin $clock
}
sta::find_requireds
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { [dict exists $clocked $name] } {
    foreach clock [dict get $clocked $name] {
      foreach rf { rise fall } {
        foreach side { max min } {
          if { $direction == "input" } {
            set paths [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay $side -group_path_count 1]
          } else {
            set paths [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay $side -group_path_count 1]
          }
          set slack none
          foreach path $paths {
            set candidate [get_property $path slack]
            if { $slack == "none" || $candidate < $slack } {
              set slack $candidate
            }
          }
          puts $out "SLACK $name $clock $rf $side [value $slack]"
        }
      }
    }
    continue
  }
  foreach rf { rise fall } {
    foreach side { max min } {
      puts $out "SLACK $name * $rf $side [value [get_property $port slack_${side}_$rf]]"
    }
  }
}

# ELECTRICAL DATA
# The cell behind each output and the sinks behind each input, with their slews, for the pin limits.
if { $database } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set name [$bterm getName]
    set port [get_ports $name]
    if { [$bterm getIoType] == "INPUT" } {
      puts $out "PORT $name input [value [get_property $port slew_max]]"
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          puts $out "SINK $name [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [value [get_property $pin slew_max]]"
        }
      }
    } elseif { [$bterm getIoType] == "OUTPUT" } {
      puts $out "PORT $name output [value [get_property $port slew_max]]"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          puts $out "DRIVER $name [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
        }
      }
    }
  }
}

# LEAKAGE
puts $out "LEAKAGE [lindex [sta::design_power [sta::cmd_scene]] 2]"
close $out
puts "PORT TIMING written to $::env(PORT_TIMING_OUT)"
