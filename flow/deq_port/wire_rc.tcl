# WIRE RC BY CORNER
# Sign-off extracts with the kit's nominal rules and scales the capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one. The estimates that drive repair take the same scaling, so
# that repair aims at the slack, slew and load that sign-off will read.
set rc_scales { slow 1.12 typ 1.00 fast 0.88 }

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_commands [split [read $rc_file] "\n"]
close $rc_file

foreach rc_corner $::env(CORNERS) {
  set scale [dict get $rc_scales $rc_corner]
  foreach command $rc_commands {
    if { [regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $command -> head capacitance tail] } {
      eval "$head[expr { $capacitance * $scale }]$tail -corner $rc_corner"
    } elseif { [regexp {^set_layer_rc -via } $command] } {
      eval "$command -corner $rc_corner"
    }
  }
}
