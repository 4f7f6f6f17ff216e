# Partition power grid

# Supply nets, SRAM supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its pins on TopMetal1
# The top joins these pins from TopMetal2 through its own macro grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 10.6 -pitch 50.16 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 stripes cross the upright Metal4 supply pins. The pitch is short
# enough that every VDD! and VDDARRAY! band of a pin meets a stripe, in either
# orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.84 -spacing 4.16 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
