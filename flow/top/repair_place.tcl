# slc_top repair after placement

# Repair slew and load at the slow corner
# Legalizing moves some cells far enough to break the grade's slew limit
# again. Setup waits for the clock tree and hold for its latencies.
estimate_parasitics -placement
repair_design
detailed_placement

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
