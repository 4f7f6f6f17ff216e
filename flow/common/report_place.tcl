# Placed timing, area and supply report

# Read both corners and the placed design
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SLC_ODB)
read_sdc $::env(SLC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup at the slow corner
puts "report_place: setup at the slow corner"
report_wns -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded

# Hold at the fast corner
puts "report_place: hold at the fast corner"
report_wns -min
report_checks -path_delay min -corner fast -group_path_count 3

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Area and supply drop
report_design_area
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow
}
