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
