# slc_part steps after global placement

# Place the spare clusters
source [file join $::env(SLC_ROOT) flow part spares.tcl]

# Build the static trees
source [file join $::env(SLC_ROOT) flow common static_trees.tcl]

# Connect the new buffers' supply pins
# The trees and repeaters are made by the database alone, which leaves their
# supply pins open until a later stage connects them. A placed DEF with open
# supply pins lists every connected pin by name, partitions too, and cannot
# be read against a partition's abstract without supply pins.
global_connect
