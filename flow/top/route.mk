# slc_top routing settings

# Reserves of the global route, by layer
export PRE_GLOBAL_ROUTE_TCL = $(SLC_TOP_FLOW)/global_route.tcl
export SLC_GRT_METAL2 = 0.35
export SLC_GRT_METAL3 = 0.1
export SLC_GRT_UPPER = 0.0

# Antenna diodes beside the partitions' pins, before global routing
# The partition's abstract states no gate or diffusion area behind its pins,
# so the router's antenna check cannot see those nets' faults.
export SLC_ANTENNA_CELL = sg13g2_antennanp
export SLC_PARTITION = slc_part

# Global route, then antenna repair on its routes
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLC_TOP_FLOW)/antenna_repair.tcl
export SLC_ANTENNA_MARGIN = 30

# Detailed route, with further antenna repair where it leaves faults
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Trunks off the grade's rule routed again after detailed routing
export POST_DETAIL_ROUTE_TCL = $(SLC_TOP_FLOW)/trunk_reroute.tcl
export SLC_TRUNK_REROUTE_ROUNDS = 3

# Fill cells
# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
