# KEEP-OUTS AROUND THE MACROS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# STRIP B GAP
# A soft blockage keeps global placement out of the gap between the mirrored macros, which
# carries the links between band 1 and band 2. Repair buffers may still go there. The column plan
# has no such gap, since each band 2 opens onto band 1 at both ends.
if { $::env(MACRO_PLAN) == "strips" } {
  set block [ord::get_db_block]
  set strip_b {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst getOrient] == "MX" } {
      lappend strip_b [$inst getBBox]
    }
  }
  if { [llength $strip_b] != 2 } {
    utl::error FLW 904 "Expected two mirrored macros in strip B, found [llength $strip_b]"
  }
  set strip_b [lsort -command { apply {{a b} { expr { [$a xMin] - [$b xMin] } }} } $strip_b]
  lassign $strip_b west east
  set gap [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $gap setSoft
}
