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
