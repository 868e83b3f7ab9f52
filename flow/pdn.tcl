# Power grid: Metal1 rails, Metal5 and TopMetal1 straps

# Supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins, where the chip's TopMetal2 grid lands, and the
# rails reach them through stacked vias. Metal5 straps tie the TopMetal1 straps together east to
# west. They run along the rails, so each is kept to 1.4 um and centred midway between two rails:
# a rail's stack lands on a Metal5 pad 0.62 um tall, and a strap closer than 0.21 um to it breaks
# Metal5 spacing. The offset gives the strap's centre line from the core's lower edge.
# The TopMetal1 pitch keeps a strap of each net over the rows in the pixel gap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -pitch [expr {20 * $row_height}] \
  -offset [expr {6.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.4 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# Their supply pins run north to south on Metal4, so Metal5 straps cross every pin, and the
# core's TopMetal1 straps pass over to join them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
