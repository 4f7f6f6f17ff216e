# slc_part routing settings

# Input diodes and trunk layers, set before global routing
export PRE_GLOBAL_ROUTE_TCL = $(SLC_ROOT)/flow/part/pre_global_route.tcl

# Repair and power recovery on the global routes
# The stage's own repair is left out, since the hook repairs setup only where
# it misses the margin.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLC_ROOT)/flow/part/post_global_route.tcl

# Setup and hold repair on the extracted routes
# The hold margin comes on top of the constraints' hold uncertainty (physical
# plan, Repair margins).
export POST_DETAIL_ROUTE_TCL = $(SLC_ROOT)/flow/common/route_eco.tcl
export SLC_HOLD_UNCERTAINTY = 0.05
export SLC_ECO_HOLD_MARGIN = 0.03
export SLC_ECO_SETUP_MARGIN = 0.05

# Fill cells only
# Decap cells break the kit's Metal1 spacing rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
