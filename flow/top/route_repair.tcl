# slc_top repair on the global routes

# Repair slew and load
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# Repair setup with the test ports held as in each mode
# As behind the clock tree, setup goes by each mode's case analysis and hold
# by the layout's constraints, which time the shift paths too. The top gives
# no slack back for power: recovery there left a scan output 0.42 ns late
# and ten data pins at 1.37 ns of slew after routing, for 0.07 mW.
set ::slc_setup_margin $::env(SETUP_SLACK_MARGIN)
source $::env(SLC_ROOT)/flow/common/mode_setup.tcl
detailed_placement
global_route -end_incremental

# Route every net again after the setup repair
# The repairs' incremental updates left an edge or two over capacity, which
# the congestion rounds of a full route remove. Hold is repaired on these
# routes, so that its margin counts on the wires that the detailed router
# follows.
global_route -congestion_iterations 50 -verbose

# Repair hold in every mode
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Repair antennas with a margin below the kit's ratios
# Detailed routes come out a little longer than the global ones, so the
# margin keeps nets that just pass here from failing after detailed routing.
proc top_diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SLC_ANTENNA_CELL)} {
            incr count
        }
    }
    return $count
}
set diodes_before [top_diode_count]
repair_antennas $::env(SLC_ANTENNA_CELL) -ratio_margin $::env(SLC_ANTENNA_MARGIN)
puts "antennas: repair added [expr {[top_diode_count] - $diodes_before}] diodes"
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report
estimate_parasitics -global_routing
puts "route_repair: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
