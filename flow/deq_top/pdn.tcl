# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 carries power only and crosses the whole die, partitions included. Its block pins
# are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 30.0
add_pdn_connect -grid core -layers { Metal1 TopMetal1 }
add_pdn_connect -grid core -layers { TopMetal1 TopMetal2 }

# PARTITION GRID
# The partitions bring their own grid up to TopMetal1 pins, which the TopMetal2 straps join.
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers { TopMetal1 TopMetal2 }
