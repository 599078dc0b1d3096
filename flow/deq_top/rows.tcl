# KEEP-OUTS AROUND THE PARTITIONS
cut_rows -halo_width_x $::env(PARTITION_HALO) -halo_width_y $::env(PARTITION_HALO)

# PLAIN CHANNELS
# The channel between the columns and the margins outside the partition rows hold no cells.
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(PARTITION_MASTER) } {
    lappend boxes [$inst getBBox]
  }
}
set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
foreach box $boxes {
  if { [$box xMin] == $west } {
    set channel_start [$box xMax]
  } else {
    set channel_end [$box xMin]
  }
  if { [$box yMin] == $south } {
    set strip_start [$box yMax]
  } else {
    set strip_end [$box yMin]
  }
}

set plain [list \
  [list $west [$die yMin] $east $south] \
  [list $west $north $east [$die yMax]] \
  [list $channel_start [$die yMin] $channel_end $strip_start] \
  [list $channel_start $strip_end $channel_end [$die yMax]]]
foreach box $plain {
  odb::dbBlockage_create $block {*}$box
}

# CENTRE CROSSING
# The channel runs on through the middle strip with no rows, so that only wires cross there and
# no rail or grid via stack takes tracks from them (doc/plan.rst, floorplan). The rows under every
# plain channel are removed too, since their rails serve no cell.
lappend plain [list $channel_start $strip_start $channel_end $strip_end]
set removed 0
set split 0
foreach box $plain {
  lassign $box px1 py1 px2 py2
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if { [$bbox yMax] <= $py1 || [$bbox yMin] >= $py2 || [$bbox xMax] <= $px1 || [$bbox xMin] >= $px2 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set last [expr { [$bbox xMax] }]
    odb::dbRow_destroy $row
    incr removed
    set west_sites [expr { ($px1 - $origin_x) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
      incr split
    }
    set east_start [expr { $origin_x + (($px2 - $origin_x + $site_width - 1) / $site_width) * $site_width }]
    set east_sites [expr { ($last - $east_start) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
      incr split
    }
  }
}
utl::info FLW 966 "$removed rows cut at the plain channels and the centre crossing, $split kept beside them"
