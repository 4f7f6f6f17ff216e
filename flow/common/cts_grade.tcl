# Grade behind the clock tree

# Read the constraints again with the tree built
# Port budgets now count from the mean clock arrival at the registers, and
# the grade gives its trunk rule to the nets that drive clock buffers and gates.
set ::clock_tree_built 1
set ::grade_trunks 1
read_sdc $::env(SLC_SDC_FILE)

# Add the level's own repair margins
if {[info exists ::env(SLC_REPAIR_MARGINS_TCL)]} {
    source $::env(SLC_REPAIR_MARGINS_TCL)
}

# Repair setup only where it misses the margin
# The repair otherwise also sizes and buffers paths that meet it, for a few
# picoseconds more.
estimate_parasitics -placement
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}

# Repair hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
