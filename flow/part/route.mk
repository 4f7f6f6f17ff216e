# slc_part routing settings

# Input diodes and trunk layers, set before global routing
export PRE_GLOBAL_ROUTE_TCL = $(SLC_ROOT)/flow/part/pre_global_route.tcl

# Power recovery on the global routes
export POST_GLOBAL_ROUTE_TCL = $(SLC_ROOT)/flow/part/post_global_route.tcl

# Fill cells only
# Decap cells break the kit's Metal1 spacing rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
