# slc_part clock tree settings

# Tree shape
# CTS_ARGS replaces the flow's own tree options, so the cluster size is
# passed again as a flag. Leaf clusters stay within the kit's fanout limit of
# 8. Without a skew bound the tree builder spent 0.84 ns of skew on data
# paths. The grade's trunk rule is the only non-default rule, so the builder
# adds none of its own.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -apply_ndr none

# Spare flops free for the tree builder alone (flow/part/post_cts.tcl
# protects them again)
export PRE_CTS_TCL = $(SLC_ROOT)/flow/common/spares_cts.tcl

# Pin buffer, root, grade and repair behind the tree
# Timing is repaired only once the grade and port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLC_ROOT)/flow/part/post_cts.tcl
export SLC_CLOCK_PIN_BUFFER = sg13g2_buf_16
export SLC_CLOCK_ROOT_CELL = sg13g2_buf_16
export SLC_SRAM_CLOCK_CELL = sg13g2_buf_8

# Setup margin of the repairs
# The slow corner's extracted parasitics read the worst path 0.18 ns later
# than the global route's estimate did in release 1.0 (physical plan, Setup
# margin).
export SETUP_SLACK_MARGIN = 0.25

# Hold before routing
# The repairs on estimated wires mend only what misses hold, without padding
# the endpoints that just meet it, and the hold repair on the extracted routes
# keeps the margin (physical plan, Hold margin). The SRAM data inputs, whose
# hold the estimate read up to 0.091 ns better than sign-off, get 0.04 ns of
# hold uncertainty more so that their delay cells come in before routing.
export HOLD_SLACK_MARGIN = -0.001
export SLC_REPAIR_MARGINS_TCL = $(SLC_ROOT)/flow/common/sram_hold.tcl
export SLC_SRAM_HOLD_UNCERTAINTY = 0.09
