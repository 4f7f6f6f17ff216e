# slc_top routing settings

# Reserves of the global route, by layer
export PRE_GLOBAL_ROUTE_TCL = $(SLC_TOP_FLOW)/global_route.tcl
export SLC_GRT_METAL2 = 0.35
export SLC_GRT_METAL3 = 0.1
export SLC_GRT_UPPER = 0.0

# Global route, then timing and antenna repair on its routes
# The stage's own repair is left out, since the hook repairs setup and hold
# in their modes. The partition's abstract states the gate and diffusion area
# and the antenna ratios behind each of its pins, so the router's antenna
# check sees the nets that cross its edge, and diodes go only where that
# check asks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLC_TOP_FLOW)/route_repair.tcl
export SLC_ANTENNA_CELL = sg13g2_antennanp
export SLC_ANTENNA_MARGIN = 30

# Detailed route, with further antenna repair where it leaves faults
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Setup and hold repair on the extracted routes, then trunks off the grade's
# rule routed again. The hold margin comes on top of the constraints' hold
# uncertainty (physical plan, Repair margins).
export SLC_HOLD_UNCERTAINTY = 0.05
export SLC_ECO_HOLD_MARGIN = 0.03
export SLC_ECO_SETUP_MARGIN = 0.20
export SLC_ECO_SKIP_PORTS = scan_out*
# Slew and load repair on the extracted routes too (flow/common/route_eco.tcl)
export SLC_ECO_REPAIR_DESIGN = 1

# The margin covers the hand-off's parasitics, which the kit's slow corner
# rules give. At 0.05 ns the read-back at 130 MHz missed by 0.048 ns on a
# path of u_aux_cov that these parasitics read 0.13 ns slower.
export POST_DETAIL_ROUTE_TCL = $(SLC_TOP_FLOW)/post_route.tcl

# Trunk reroute rounds
# Each round after the first grew the router's memory by about 11 GB, and six
# rounds at 130 MHz ran out of the machine's 48 GB.
export SLC_TRUNK_REROUTE_ROUNDS = 3

# Fill cells
# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
