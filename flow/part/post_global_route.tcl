# Partition repair on the global routes

# Repair slew and load
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# Repair setup only where it misses the margin
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}

# Give spare setup slack back for power and area
# Cells on paths with slack beyond the margin are sized down and their
# buffers taken out.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)

# Repair hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Report
estimate_parasitics -global_routing
puts "post_global_route: after repair"
report_worst_slack -max
report_worst_slack -min
