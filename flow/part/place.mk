# slc_part placement settings

# Scan chains stitched by location after a first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLC_ROOT)/flow/common/scan_stitch.tcl
export SLC_SCAN_CHAINS = 4
export SLC_SYNC_FIRST_STAGE = *stage1*

# Global placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1

# Keep no repairs of the timing-driven placement
# Its repairs time estimated wires with ideal clocks, and release 1.0 kept
# 4% of cell area in buffers from them although the partition met setup by
# 0.9 ns. Timing is repaired behind the tree and on the global routes.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells and static trees, made after global placement and protected
# from then on
include $(SLC_ROOT)/flow/common/spares.mk
include $(SLC_ROOT)/flow/common/trees.mk
export POST_GLOBAL_PLACE_TCL = $(SLC_ROOT)/flow/part/post_global_place.tcl

# Tie cells shared once the resize has merged its own
include $(SLC_ROOT)/flow/common/tie_share.mk
export POST_RESIZE_TCL = $(SLC_ROOT)/flow/common/tie_share.tcl
