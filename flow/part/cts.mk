# slc_part clock tree settings

# Keep leaf clusters within the kit's fanout limit of 8
export CTS_CLUSTER_SIZE = 8

# Repair timing only once the grade and port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLC_ROOT)/flow/common/cts_grade.tcl

# Leave hold margin into the SRAMs
export HOLD_SLACK_MARGIN = 0.1
