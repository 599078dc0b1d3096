# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails go straight up to TopMetal1, which also carries the block pins, so Metal2 to
# Metal5 stay free for signals outside the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers { Metal1 TopMetal1 }

# MACRO GRID
# Metal5 stripes cross the macros' upright Metal4 supply pins. VDD! lies in the lower third of
# the macro and VDDARRAY! above it, so the pitch keeps VDD stripes over both.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers { Metal4 Metal5 }
add_pdn_connect -grid sram -layers { Metal5 TopMetal1 }
