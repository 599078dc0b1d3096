# SIDE REGIONS
# The retiming registers of the links are fenced into the side regions beside the middle strip,
# ports 0 and 1 north of it and ports 2 and 3 south of it, receive links in the east region and
# uplinks in the west region. Left free, the placer pulls them into the strip, which then carries
# their cells while the side regions stay empty.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round($::env(PARTITION_HALO) * $dbu) }]
set depth [expr { round($::env(SIDE_FENCE_DEPTH) * $dbu) }]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc snap { value step origin } {
  return [expr { $origin + round(double($value - $origin) / $step) * $step }]
}

# PARTITION EDGES
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(PARTITION_MASTER) } {
    lappend boxes [$inst getBBox]
  }
}
set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
foreach box $boxes {
  if { [$box yMin] == $south } {
    set strip_start [$box yMax]
  } else {
    set strip_end [$box yMin]
  }
}

# FENCES
set west_x1 [$core xMin]
set west_x2 [snap [expr { $west - $halo }] $site_width [$core xMin]]
set east_x1 [snap [expr { $east + $halo }] $site_width [$core xMin]]
set east_x2 [$core xMax]
set north_y1 [snap [expr { $strip_end + $halo + $row_height }] $row_height [$core yMin]]
set north_y2 [expr { $north_y1 + [snap $depth $row_height 0] }]
set south_y2 [snap [expr { $strip_start - $halo - $row_height }] $row_height [$core yMin]]
set south_y1 [expr { $south_y2 - [snap $depth $row_height 0] }]
set fences [dict create \
  rx_north [list $east_x1 $north_y1 $east_x2 $north_y2] \
  rx_south [list $east_x1 $south_y1 $east_x2 $south_y2] \
  ul_north [list $west_x1 $north_y1 $west_x2 $north_y2] \
  ul_south [list $west_x1 $south_y1 $west_x2 $south_y2]]
set regions [dict create]
dict for { name box } $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set regions $name [odb::dbGroup_create $region $name]
}

# MEMBERS
# The link of a register is found from its bit index: 32 data bits and 4 control bits a
# receive link, 15 bits of I and of Q, 2 carrier bits and one valid and start bit an uplink.
set widths [dict create rx_data 32 rx_k 4 ul_i 15 ul_q 15 ul_carrier 2 ul_sof 1 ul_valid 1]
set members 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_(rx|ul)_retime/(\w+)\\\[(\d+)\\\]} [$inst getName] -> kind field bit] } {
    continue
  }
  if { ![dict exists $widths $field] } {
    utl::error FLW 961 "No link width for [$inst getName]"
  }
  set port [expr { $bit / [dict get $widths $field] }]
  set name [expr { $port < 2 ? "${kind}_north" : "${kind}_south" }]
  lassign [dict get $fences $name] x1 y1 x2 y2
  [dict get $regions $name] addInst $inst
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { min(max($x, $x1), $x2 - $width) }]
  set y [expr { min(max($y, $y1), $y2 - $height) }]
  $inst setLocation $x $y
  incr members
}
if { $members == 0 } {
  utl::error FLW 962 "No retiming register found for the side regions"
}
utl::info FLW 963 "$members retiming registers fenced into the side regions"

# MOUTH BLOCKAGES
# The legalizer takes a partial blockage for a full one and would pack the cells of the channel
# mouths into the band between them, so the blockages go once global placement has thinned the
# mouths. A full blockage has a density of 0 and stays.
set cleared 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr cleared
  }
}
utl::info FLW 965 "$cleared partial blockages removed after global placement"
