set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set copies {u_port0 u_port1 u_port2 u_port3}
set port_spefs $::env(FLAT_PORT_SPEFS)
if { [llength $port_spefs] != [llength $copies] } {
  error "FLAT_PORT_SPEFS names [llength $port_spefs] files for [llength $copies] partitions"
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_TOP_SPEF) $port_spefs $::env(FLAT_SDC)] {
  if { ![file isfile $path] } {
    error "$path is missing"
  }
}

# LIBRARIES AND NETLISTS
define_corners $corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design deq_top

# PARASITICS
# The partition's own SPEF is read once for each copy, under its instance name.
# Sign-off's SPEF declares | as its divider, but it names every net and pin as the flow's SPEF
# does, with the / of the netlists' kept modules inside the names, so each file is read with /.
# A name that does not match leaves its driver without parasitics, which fails the check below.
proc read_parasitics { args } {
  set spef [lindex $args end]
  if { [exec grep -c -m1 {^\*DIVIDER} $spef] != 1 } {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider /
  read_spef {*}$args
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach copy $copies spef $port_spefs {
  read_parasitics -path $copy $spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver with no load needs no parasitics (unread SRAM outputs, unused input bits, clock tree
# dummy loads), so only loaded drivers count. A net whose RC tree misses a pin fails too: its wire
# is then read short.
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially] } {
    set section [expr { $partially == "" ? "missing" : "partial" }]
  } elseif { [regexp {^ (\S+)$} $line -> name] && $section == "partial" } {
    incr partial
    puts "Note: parasitics partial on $name"
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    set loads 0
    set pin [sta::find_pin $name]
    if { $pin != "NULL" } {
      set pins [$pin connected_pin_iterator]
      while { [$pins has_next] } {
        if { [[$pins next] is_load] } {
          incr loads
        }
      }
      $pins finish
    }
    if { $loads > 0 || $pin == "NULL" } {
      incr unannotated
      if { $unannotated <= 10 } {
        puts "Parasitics missing on $name"
      }
    }
  }
}
if { $section == "" } {
  error "No annotation count in: $annotation"
}

# CONSTRAINTS
# The top's sign-off run wrote the constraints that it applied, with its port budgets resolved to
# reference pins at the top's own registers, and its loads in fF.
set_cmd_units -capacitance fF
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
set_cmd_units -capacitance pF
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
# Every output load of the SDC lies between 10 and 50 fF; one over 1 pF means that the file's
# units were read wrongly.
foreach port [all_outputs] {
  set load [sta::port_ext_pin_cap $port max]
  if { $load > 1e-12 } {
    error "[get_full_name $port] reads a load of $load F from $::env(FLAT_SDC)"
  }
}

# PARTITION CROSSINGS
# The partition's own SDC bounds its receive-to-core paths by one core period with no hold check,
# since they cross only through synchronizers and held registers. Each receive clock of the top
# gets the same exception here.
set core_period [get_property [get_clocks clk_core] period]
foreach clock [get_clocks clk_rx*] {
  set_max_delay -ignore_clock_latency -from $clock -to [get_clocks clk_core] $core_period
  set_false_path -hold -from $clock -to [get_clocks clk_core]
}

# SLACK BY CLOCK
# The worst path of each group is found over all endpoints and then for each capturing clock. Each
# search frees the path ends of the one before, so they are read at once.
set worst [dict create]
set searches [list {}]
foreach clock [all_clocks] {
  lappend searches [list -to $clock]
}
foreach side { max min } {
  foreach search $searches {
    foreach path_end [find_timing_paths -path_delay $side {*}$search -group_path_count 1 -endpoint_path_count 1] {
      set clock [$path_end target_clk]
      set label [expr { $clock == "NULL" ? "unclocked" : [get_name $clock] }]
      if { [$path_end is_path_delay] } {
        set label "$label max_delay"
      } elseif { [$path_end is_gated_clock] } {
        set label "$label gating"
      } elseif { [$path_end check_role] in { recovery removal } } {
        set label "$label [$path_end check_role]"
      }
      set key [list [expr { $side == "max" ? "setup" : "hold" }] $label]
      set slack [sta::time_sta_ui [$path_end slack]]
      if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
        dict set worst $key [list $slack [get_full_name [$path_end pin]]]
      }
    }
  }
}

set failures 0
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack pin
  lassign $key check label
  set verdict [expr { $slack < 0 ? "FAIL" : "PASS" }]
  if { $slack < 0 } {
    incr failures
  }
  puts [format "%s %-6s %-5s %-24s WNS %8.3f ns at %s" $verdict $mode $check $label $slack $pin]
}

if { [dict size $worst] == 0 } {
  incr failures
  puts "FAIL $mode $corner: no timed path"
}
if { $unannotated > 0 } {
  incr failures
  puts "FAIL $mode $corner: $unannotated drivers without parasitics"
}
if { $partial > 0 } {
  incr failures
  puts "FAIL $mode $corner: $partial drivers with partial parasitics"
}
if { $failures } {
  puts "FLAT TIMING FAIL: $mode $corner, $failures failed"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
