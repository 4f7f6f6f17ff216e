# slc_part placement settings

# Scan chains stitched by location after a first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLC_ROOT)/flow/common/scan_stitch.tcl
export SLC_SCAN_CHAINS = 4
export SLC_SYNC_FIRST_STAGE = *stage1*

# Global placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
