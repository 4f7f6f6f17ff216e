# slc_top power grid

# Join every supply pin to VDD or VSS
# The SRAMs' array supply shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# TopMetal2 straps run over the whole L and are the block's supply pins. They
# are 10 um wide and keep 10 um apart within a pair and 30 um between pairs,
# above the 5 um that wide TopMetal2 lines need side by side. TopMetal1 stripes
# take the rails up to them at half the kit's usual pitch, because the Metal1
# rails set most of the drop against the top's 1% share.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, which the top's TopMetal2 straps
# cross, so a via grid alone joins them.
define_pdn_grid -name partition -macro -cells slc_part -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4. Metal5 stripes cross them and
# reach the top's TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
    -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
