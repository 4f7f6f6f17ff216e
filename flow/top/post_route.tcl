# slc_top steps after detailed routing

# Repair setup and hold on the extracted routes
source $::env(SLC_ROOT)/flow/common/route_eco.tcl

# Route trunks off the grade's rule again
source $::env(SLC_TOP_FLOW)/trunk_reroute.tcl
