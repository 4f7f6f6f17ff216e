# Planned trees for the static nets, made after global placement
#
# scan_en, test_mode and the resets behind the test-mode multiplexers get a
# buffer tree by location, and the repairs leave it alone. doc/physical.rst,
# Static trees, derives the sizes and the slew target.
export SLC_TREE_PORTS = scan_en test_mode
export SLC_TREE_SELECT = test_mode
export SLC_TREE_FANOUT = 8
export SLC_TREE_SLEW = 0.6
export SLC_TREE_WIRE_CAP = 0.000173
export SLC_TREE_BUFFERS = sg13g2_buf_1:0.094 sg13g2_buf_2:0.187 sg13g2_buf_4:0.373 sg13g2_buf_8:0.748 \
    sg13g2_buf_16:1.49
