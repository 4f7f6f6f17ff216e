# Planned trees for the static nets, made after global placement
#
# scan_en, test_mode and the resets behind the test-mode multiplexers get a
# buffer tree by location, and the repairs leave it alone. doc/physical.rst,
# Static trees, derives the sizes and the slew target.
export SLC_TREE_PORTS = scan_en test_mode
export SLC_TREE_SELECT = test_mode
export SLC_TREE_FANOUT = 8

# Nets that need two levels or more
# A net of up to 64 loads takes a single level of ceil(N / 8) buffers, which
# the slew repair reaches as well. On the top's small resets most cells stand
# on the driver's long net to the loads, and those nets carried 144 cells
# planned against 154 repaired, within what the top's layout varies from run
# to run, so they are left to the repair.
export SLC_TREE_MIN_LOADS = 65

# Sizes
# The resets' recovery and the read-row enables are timed at the core clock,
# so the trees aim at a quarter of the grade's slew limit.
export SLC_TREE_SLEW = 0.3
export SLC_TREE_WIRE_CAP = 0.000173
export SLC_TREE_BUFFERS = sg13g2_buf_1:0.046 sg13g2_buf_2:0.091 sg13g2_buf_4:0.180 sg13g2_buf_8:0.364 \
    sg13g2_buf_16:0.725
