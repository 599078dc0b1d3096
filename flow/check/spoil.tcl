read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TURNED MACRO
# The lowest macro goes back to R0, so its pins face the inner edge.
set lowest ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ($lowest == "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]) } {
    set lowest $inst
  }
}
set origin [$lowest getLocation]
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setLocation {*}$origin
puts "Turned [$lowest getName] to R0"

# PIN ON THE OUTER EDGE
set die [$block getDieArea]
set pin [$block findBTerm ul_valid]
foreach bpin [$pin getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer Metal4] \
  [expr { [$die xMin] + 100 * $dbu }] [expr { [$die yMax] - 800 }] \
  [expr { [$die xMin] + 100 * $dbu + 200 }] [$die yMax]
$bpin setPlacementStatus PLACED
puts "Moved ul_valid to the north edge"

# CELL IN A KEEP-OUT
set box [$lowest getBBox]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] && [[$inst getMaster] getName] == "sg13g2_buf_1" } {
    $inst setLocation [expr { [$box xMin] + 100 * $dbu }] [expr { [$box yMin] - 4 * $dbu }]
    puts "Moved [$inst getName] to 4 um below [$lowest getName]"
    break
  }
}

# BROKEN CHAIN
# The first scan data pin behind scan_in[0], past its port buffer, is disconnected.
set net [[$block findBTerm {scan_in[0]}] getNet]
set broken 0
while { !$broken } {
  set next ""
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      $iterm disconnect
      puts "Disconnected the scan input of [[$iterm getInst] getName]"
      set broken 1
      break
    }
    if { [$iterm isInputSignal] } {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if { !$broken && $next == "" } {
    error "No scan data pin behind scan_in\[0\]"
  }
  set net $next
}

write_db $::env(SPOIL_OUT)
