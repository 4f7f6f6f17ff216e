# Partition steps before global routing

# Protect the input pins
source $::env(SLC_ROOT)/flow/part/port_diodes.tcl

# Hold the trunks to their layers up to the pins
# The clock layer range steers only the global route, and the detailed router
# then joins nearby gate pins on Metal2 and Metal3 for up to 20 um. The tool's
# own hook, where it has one, keeps those joins on the trunk layers.
if {[info exists ::env(SLC_TRUNK_LAYERS_TCL)]} {
    source $::env(SLC_TRUNK_LAYERS_TCL)
}
