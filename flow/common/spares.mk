# Spare cells of both levels
#
# One cluster: every kind that a metal-only fix calls for, at the design's
# most used drive strengths, and the design's scan flop with reset. Tie cells
# are added to suit, eight inputs to each. doc/physical.rst, Spare cells,
# derives the kinds, the radius and the count.
export SLC_SPARE_CELLS = sg13g2_inv_1:1 sg13g2_inv_2:1 sg13g2_buf_1:1 sg13g2_buf_2:1 \
    sg13g2_nand2_1:1 sg13g2_nor2_1:1 sg13g2_and2_1:1 sg13g2_or2_1:1 sg13g2_a21oi_1:1 \
    sg13g2_o21ai_1:1 sg13g2_xnor2_1:1 sg13g2_mux2_1:1 sg13g2_sdfrbpq_1:1
export SLC_SPARE_RADIUS = 300
export SLC_SPARE_MIN_CELLS = 1
export SLC_SPARE_CLOCK = core_clk
export SLC_SPARE_TABLE = $(RESULTS_DIR)/spares.txt

