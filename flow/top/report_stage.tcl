# slc_top stage report

# Read both corners and the stage's database
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SLC_ODB)
set stage $::env(SLC_STAGE)
set mode $::env(SLC_MODE)

# Read the mode's constraints as sign-off reads them
# Behind the tree the port budgets count from the mean clock arrival at the
# port registers, so the tree's flag goes first.
if {$::env(SLC_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SLC_SDC)
if {$::env(SLC_TREE)} {
    set_propagated_clock [all_clocks]
}

# Estimate or extract the wires
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(SLC_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    }
}

# Setup at the slow corner and hold at both
set setup [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
puts [format "report_stage: %-14s %-5s setup %7.3f tns %9.3f hold_slow %7.3f hold_fast %7.3f hold_tns %8.3f" \
    $stage $mode $setup $tns $hold_slow $hold_fast $hold_tns]

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}

# Electrical limits and area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
