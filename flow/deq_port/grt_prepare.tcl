# ROUTING RESOURCES
# Metal2 and Metal3 carry the cell pins and most of the short nets. Reserving more of them
# pushes the longer nets up to the nearly empty Metal4 and Metal5, which keeps detailed routing
# short. The placement keeps the single figure from the floorplan.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# REPAIR BUFFERS
# Hold repair puts its buffer at the driver of the whole net. On the write data and address nets,
# which run along both macro rows, the smallest buffer breaks its 0.3 pF limit once the routes are
# extracted, so the repairs from here on start from the next size.
set_dont_use sg13g2_buf_1


# INCREMENTAL ROUTES
# In one run the flow's incremental route after its timing repair could not leave the
# zero-capacity gcells over the lower SRAM strip (GRT-0116, 190 gcells), although the full route
# before it had no overflow. Incremental routes may therefore end congested, and grt_repair.tcl
# routes the whole design again after each of them, which must end without overflow.
if { [info commands ::global_route_strict] == "" } {
  rename ::global_route ::global_route_strict
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::global_route_strict {*}$args
  }
}
