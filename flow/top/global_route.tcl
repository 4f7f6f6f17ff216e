# slc_top global route setup

# Set the route's reserves by layer
# The router writes its congestion reports only where it leaves overflow, so
# the last run's reports go first.
source [file join [file dirname [info script]] route_reserves.tcl]
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    file delete $report
}

# Hold the clock trunks to their layers
# The router keeps the grade's clock layer range only for nets that reach no
# clock pin, which leaves out the trunks that also feed a clock gate. A tool
# that needs more than the range to keep them there names its own hook.
if {[info exists ::env(SLC_TRUNK_LAYERS_TCL)] && $::env(SLC_TRUNK_LAYERS_TCL) ne ""} {
    source $::env(SLC_TRUNK_LAYERS_TCL)
} else {
    puts "global_route: no trunk layer hook, the grade's clock layer range alone applies"
}
