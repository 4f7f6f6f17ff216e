# slc_top repair behind the clock tree

# Read the constraints again with the tree built
# Port budgets then count from the mean clock arrival at the port registers,
# and the grade gives its trunk rule to the nets that drive clock buffers and
# gates.
set ::clock_tree_built 1
set ::grade_trunks 1
read_sdc $::env(SLC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -include_internal_latency
report_clock_skew
puts "clock_repair: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement

# Report after repair
puts "clock_repair: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
