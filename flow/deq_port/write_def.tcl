read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)

set lefs [open $::env(PICTURE_DEF).lefs w]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $lefs $lef
}
close $lefs
