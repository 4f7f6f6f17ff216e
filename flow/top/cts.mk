# slc_top clock tree settings

# Root of core_clk in the spine above the output channel
export PRE_CTS_TCL = $(SLC_TOP_FLOW)/clock_root.tcl
export SLC_CLOCK_ROOT_CELL = sg13g2_buf_16
export SLC_SRAM_CLOCK_CELL = sg13g2_buf_8
export SLC_CLOCK_PORT_BUFFER = sg13g2_buf_16

# Tree builder
# Leaf clusters stay within the kit's fanout limit of 8. The builder balances
# each partition's clock pin against the insertion delay that its timing view
# gives. The grade's trunk rule is assigned after the tree, so the builder
# adds no rule of its own. The leaves aim at 0.14 ns at the slow corner,
# because sign-off holds every clock pin to 150 ps at the typical one, which
# the builder's own aim from the grade's 0.6 ns missed by a few picoseconds.
export CTS_ARGS = -sink_clustering_size 8 -apply_ndr none -max_skew 0.25 -max_slew 0.14

# Partitions' clock branch
# The partitions' clock pins leave the register tree before it is built and
# get a branch of their own from the clock pin afterwards. The branch aims at
# the same slew and keeps the builder's default skew bound, so that the
# nearer partitions are not held back to the farthest. It is built without
# the data paths, because the builder otherwise spent up to 1.18 ns of skew
# between the four pins on some placements, and the hold repair then padded
# the paths into the late partitions and out of the early ones.
export SLC_PARTITION_CELL = slc_part
export SLC_PARTITION_CTS_ARGS = -apply_ndr none -max_slew 0.14 -no_timing

# Repair once the grade and the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLC_TOP_FLOW)/clock_repair.tcl
export SLC_GATE_ROW_REGIONS = link_fifo
export SLC_SDC_FILE = $(SDC_FILE)
# Setup is repaired with the test ports held as in the functional mode, to a
# margin that covers the slow corner's extraction (physical plan, Setup
# margin). Before routing, hold repair mends only what misses, without
# padding the endpoints that just meet it, and the hold repair on the
# extracted routes keeps the margin (physical plan, Hold margin).
export SLC_TEST_PORTS = scan_en test_mode
export SLC_SHIFT_RESETS = core_rst_n link_rst_n
export SETUP_SLACK_MARGIN = 0.25
export HOLD_SLACK_MARGIN = -0.001

# Hold uncertainty at the SRAM clock pins for the repairs
# Sign-off read hold into the aux buffer's SRAM 0.044 ns worse than the
# layout's own extraction did, which is more than at any register.
export SLC_SRAM_HOLD_UNCERTAINTY = 0.10
