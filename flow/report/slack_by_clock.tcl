# SLACK BY CLOCK IN A SIGN-OFF SESSION
# Rebuilds the session of one sign-off timing run (BYCLOCK_STA, its sta.tcl) from the inputs that
# the run names, and prints the worst setup and hold slack of each capturing clock in the format
# of the flat timing check, so that the top's sign-off, which times the partitions through their
# views, can be set beside the flat timing of both netlists.
namespace eval ::so {}
set header [open $::env(BYCLOCK_STA)]
foreach line [split [read $header] "\n"] {
  if { [regexp {^set ::so::(tcl|here|odb|libs|spef|sdc|vars|root|helper) } $line] } {
    eval $line
  }
}
close $header

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
if { $::so::spef ne "" } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
source $::so::helper
set ::clock_tree_built 1
dict for { name value } $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
cd $::so::root
foreach file $::so::sdc {
  source $file
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# WORST PATH OF EACH CLOCK
set mode $::SIGNOFF_MODE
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
if { [dict size $worst] == 0 } {
  puts "FAIL $mode $::SIGNOFF_CORNER: no timed path"
  exit 1
}
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack pin
  lassign $key check label
  puts [format "%s %-6s %-5s %-24s WNS %8.3f ns at %s" $::SIGNOFF_CORNER $mode $check $label $slack $pin]
}
