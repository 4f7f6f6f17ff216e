# Partition steps after global routing

# Give spare setup slack back for power and area
# The partition meets setup by far more than the margin, so cells on paths
# with slack beyond it are sized down and their buffers taken out.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
