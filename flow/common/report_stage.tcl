# Stage timing and area report

# Read both corners and the stage's database
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SLC_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Take the stage's own parasitics
set stage $::env(SLC_STAGE)
switch $::env(SLC_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    extracted {
        read_spef -corner slow $::env(SLC_SPEF_SLOW)
        read_spef -corner fast $::env(SLC_SPEF_FAST)
    }
    default {
        error "report_stage: unknown parasitics $::env(SLC_PARASITICS)"
    }
}
puts "report_stage: $stage with $::env(SLC_PARASITICS) parasitics"

# Print the figures of the runs table
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "stage %s: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns, tns %.3f ns" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]

# Worst paths at each corner
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded

# Electrical limits and area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        incr cells
    }
}
puts "stage $stage: $cells cells without fillers"
