read_db $::env(DUMP_ODB)
set out [open $::env(DUMP_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
