set root [expr { [info exists ::env(FIGURE_ROOT)] ? $::env(FIGURE_ROOT) : [pwd] }]
foreach path [concat $::env(FIGURE_LIBS) $::env(FIGURE_ODB) $::env(FIGURE_SPEF) \
  [lmap sdc $::env(FIGURE_SDC) { file join $root $sdc }]] {
  if { ![file isfile $path] } {
    error "$path is missing"
  }
}
set out [open $::env(FIGURE_OUT) w]

# SESSION
# The constraints are applied as the sign-off timing check applies them: sourced from the project's
# root between two reads of the parasitics, with the clock tree taken as built, so that
# at_mean_arrival picks the same reference registers.
proc parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FIGURE_SPEF)] 1]
  read_spef $::env(FIGURE_SPEF)
  sta::set_path_divider /
}

suppress_message STA 1212
foreach lib $::env(FIGURE_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURE_ODB)
parasitics
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach { name value } [list SIGNOFF_CORNER $::env(FIGURE_CORNER) SIGNOFF_ROLE $::env(FIGURE_ROLE) \
  SIGNOFF_MODE $::env(FIGURE_MODE)] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
foreach sdc $::env(FIGURE_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
parasitics

proc ns { seconds } {
  return [format %.4f [expr { $seconds * 1e9 }]]
}

# Each group is a label and the port patterns behind it, as in FIGURE_GROUPS.
set groups {}
foreach { label patterns } $::env(FIGURE_GROUPS) {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if { [get_property $port direction] == "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  lappend groups $label $inputs $outputs
}

# CLOCK ARRIVAL
# Latencies midway between early and late at each register's active edge, macros and partitions
# left out, as the sign-off clock check and at_mean_arrival take them.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrival [dict create]
set clock_of [dict create]
dict for { clock pins } $latencies {
  set sum 0.0
  dict for { pin corners } $pins {
    set time [lindex [dict values $corners] 0]
    dict set arrival [get_full_name $pin] $time
    dict set clock_of [get_full_name $pin] $clock
    set sum [expr { $sum + $time }]
  }
  set mean($clock) [expr { $sum / [dict size $pins] }]
  puts $out "MEAN $clock registers [dict size $pins] arrival [ns $mean($clock)]"
}

# The registers behind a group: the endpoints that its inputs reach and the startpoints that reach
# its outputs, each taken at its clock pin. A clock gate is no sink of the tree, so its arrival is
# read at its clock pin here, and it does not count to the mean.
set clocked [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clocked [get_full_name $pin] $pin
}

proc clock_pins { pins } {
  global arrival clocked clock_of
  set found {}
  foreach pin $pins {
    set inst [get_full_name [$pin instance]]
    foreach candidate [get_pins -quiet $inst/*] {
      set name [get_full_name $candidate]
      if { ![dict exists $arrival $name] && [dict exists $clocked $name]
           && ![[[sta::sta_to_db_inst [$candidate instance]] getMaster] isBlock] } {
        set times [::clock_arrival::at_vertex [lindex [$candidate vertices] 0] rise]
        if { [dict size $times] == 1 } {
          dict for { clock corners } $times {
            dict set arrival $name [lindex [dict values $corners] 0]
            dict set clock_of $name $clock
          }
        }
      }
      if { [dict exists $arrival $name] } {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

set port_registers [dict create]
foreach { label inputs outputs } $groups {
  set pins {}
  if { [llength $inputs] } {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if { [llength $outputs] } {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set registers [clock_pins $pins]
  foreach register $registers {
    dict set port_registers $register 1
  }
  set by_clock [dict create]
  foreach register $registers {
    dict lappend by_clock [dict get $clock_of $register] [dict get $arrival $register]
  }
  dict for { clock times } $by_clock {
    set sum [tcl::mathop::+ {*}$times]
    puts $out [format "GROUP %s %s registers %d mean %s least %s most %s" $label $clock [llength $times] \
      [ns [expr { $sum / [llength $times] }]] [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]]]
  }
}

# The port register farthest from its clock's mean.
set farthest [dict create]
dict for { register _ } $port_registers {
  set clock [dict get $clock_of $register]
  set off [expr { [dict get $arrival $register] - $mean($clock) }]
  if { ![dict exists $farthest $clock] || abs($off) > abs([lindex [dict get $farthest $clock] 0]) } {
    dict set farthest $clock [list $off $register]
  }
}
dict for { clock found } $farthest {
  lassign $found off register
  puts $out "FARTHEST $clock [ns $off] $register"
}

# Reference registers of the budgets: those that this session chose, and those that a written
# constraint file names.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock register
  puts $out "CHOSEN $clock [ns [expr { [dict get $arrival $register] - $mean($clock) }]] $register"
}
if { [info exists ::env(FIGURE_REFERENCE_SDC)] } {
  set file [open $::env(FIGURE_REFERENCE_SDC)]
  set named [dict create]
  foreach line [split [read $file] "\n"] {
    if { [regexp {get_clocks \{?([^\]\}\s]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\{]+))\]} $line \
      -> clock braced bare] } {
      dict set named $clock "$braced$bare" 1
    }
  }
  close $file
  dict for { clock registers } $named {
    foreach register [dict keys $registers] {
      if { [dict exists $arrival $register] } {
        puts $out "NAMED $clock [ns [expr { [dict get $arrival $register] - $mean($clock) }]] $register"
      } else {
        puts $out "NAMED $clock none $register"
      }
    }
  }
}

# PORT SLACK
# An input group is judged by the paths that start at its ports, an output group by those that end
# at them.
proc worst { side direction ports } {
  if { $direction == "in" } {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set least ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $least == "" || $slack < [lindex $least 0] } {
      set least [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if { $least == "" } {
    return "none"
  }
  lassign $least slack from to
  return [format "%.4f %s %s" $slack $from $to]
}

foreach { label inputs outputs } $groups {
  foreach direction { in out } ports [list $inputs $outputs] {
    if { [llength $ports] == 0 } {
      continue
    }
    puts $out "SETUP $label $direction [worst max $direction $ports]"
    puts $out "HOLD $label $direction [worst min $direction $ports]"
  }
}

# OUTPUT DRIVERS
# The distance from the cell that drives each output to the centre of its pin, along x and y, and
# the transition at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach { label inputs outputs } $groups {
  foreach port $outputs {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set driver none
    set distance 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] ok dx dy
        set driver [[$iterm getInst] getName]
        set distance [expr { (abs($dx - $x) + abs($dy - $y)) / $dbu }]
      }
    }
    puts $out [format "DRIVER %s %s %.1f %.4f %s" $label $name $distance [get_property $port slew_max] $driver]
  }
}
close $out
puts "PORT FIGURES written to $::env(FIGURE_OUT)"
