# SPARE LIST
# Writes a level's spare list, a hand-off file for metal-only ECOs: one line for each spare and
# tie cell of the final database, with its group, cell, placement (lower-left corner and upper-
# right corner in um, orientation) and the nets on its input pins (PIN=NET, separated by ';';
# a tie cell lists its output). Spares are found by the plan's name rule SPARE_PREFIX NNN_KIND_K.
read_db $::env(SPARE_LIST_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp "^${prefix}(\\d+)_\[a-z0-9\]+_\\d+\$" $name -> group] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match "*tie*" [[$inst getMaster] getName]]) } {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr { $net == "NULL" ? "" : [$net getName] }]"
    }
  }
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] "${prefix}${group}" \
    [format %.3f [expr { [$box xMin] / double($dbu) }]] [format %.3f [expr { [$box yMin] / double($dbu) }]] \
    [format %.3f [expr { [$box xMax] / double($dbu) }]] [format %.3f [expr { [$box yMax] / double($dbu) }]] \
    [$inst getOrient] [join $pins ";"]]
}
if { [llength $rows] == 0 } {
  utl::error FLW 950 "No spare named ${prefix}NNN_KIND_K in $::env(SPARE_LIST_ODB)"
}
set out [open $::env(SPARE_LIST_CSV) w]
puts $out "instance,cell,group,x_min_um,y_min_um,x_max_um,y_max_um,orient,input_nets"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row ","]
}
close $out
utl::info FLW 951 "[llength $rows] spares and ties listed in $::env(SPARE_LIST_CSV)"
