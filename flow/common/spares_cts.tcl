# Spare flops free for the tree builder
# The spare flops hang on the register tree. The builder moves each sink's
# clock pin onto a leaf net, which a dont_touch instance refuses, so the
# flops lose dont_touch for the tree alone and get it back behind it. They
# stay locked in place throughout.
source [file join $::env(SLC_ROOT) flow common spares.tcl]
spare_release_flops "before the clock tree"
