# SIZING CASE ON THE FINAL TOP
# The plan's sizing case (section Spare cells): the sync-loss compare in hub_ref takes three
# inverting spares (two inverters and the xor2), and CTRL[9] of reg_port takes a flop, a mux2, an
# and2 and an or2. This report finds the registers beside each change in the final database (the
# silence counter's flops, and CTRL's manual bit, CTRL[8]), and lists the nearest groups with the
# kinds they hold, so that the distance from each change to the spares that would carry it is read
# from the layout.
read_db $::env(SIZING_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

proc centre { inst } {
  global dbu
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp "^(${prefix}\\d+)_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> group kind] } {
    dict lappend groups $group [list $kind {*}[centre $inst]]
  }
}
if { [dict size $groups] == 0 } {
  utl::error FLW 970 "No spare group in $::env(SIZING_ODB)"
}

foreach { label pattern needs } $::env(SIZING_SITES) {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst findITerm Q] != "NULL" } {
      lassign [centre $inst] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 971 "No register matches $pattern"
  }
  set x [expr { $sx / $count }]
  set y [expr { $sy / $count }]
  set ranked {}
  dict for { group cells } $groups {
    set gx 0.0
    set gy 0.0
    set kinds [dict create]
    foreach cell $cells {
      lassign $cell kind cx cy
      set gx [expr { $gx + $cx }]
      set gy [expr { $gy + $cy }]
      dict incr kinds $kind
    }
    set gx [expr { $gx / [llength $cells] }]
    set gy [expr { $gy / [llength $cells] }]
    set carried 1
    foreach need [split $needs ,] {
      lassign [split $need :] kind number
      if { ![dict exists $kinds $kind] || [dict get $kinds $kind] < $number } {
        set carried 0
      }
    }
    lappend ranked [list [expr { hypot($gx - $x, $gy - $y) }] $group $carried]
  }
  set ranked [lsort -real -index 0 $ranked]
  puts [format "%s: %d registers matching %s, centre (%.1f, %.1f) um; needs %s" $label $count $pattern $x $y $needs]
  foreach entry [lrange $ranked 0 2] {
    lassign $entry distance group carried
    puts [format "  %s at %.1f um: %s" $group $distance [expr { $carried ? "carries it alone" : "does not carry it alone" }]]
  }
}
