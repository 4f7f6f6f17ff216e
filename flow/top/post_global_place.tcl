# slc_top steps after global placement

# Place the spare clusters
source [file join $::env(SLC_ROOT) flow top spares.tcl]

# Build the static trees
source [file join $::env(SLC_ROOT) flow common static_trees.tcl]

# Plan the repeaters on the broadcast buses
source [file join $::env(SLC_TOP_FLOW) spine_repeaters.tcl]
