# slc_top repair after placement

# Repair slew, load and setup at the slow corner
# Legalizing moves some cells far enough to break the grade's slew limit
# again. Hold waits for the clock tree, since under ideal clocks its buffers
# would only be undone there.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
