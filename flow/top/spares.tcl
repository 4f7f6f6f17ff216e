# slc_top spare cells, made after global placement

# The grid covers the spine and the top region beside the notch, where the
# top's logic lies. The band's channels and the partitions are left out, and
# the placement blockages keep clusters off the output channel and the end of
# the spine beyond u_part0's pins.
source [file join [file dirname [info script]] outline.tcl]
source [file join $::env(SLC_ROOT) flow common spares.tcl]
spare_create [list \
    [list $::outline(margin) $::outline(spine_y0) [expr {$::outline(width) - $::outline(margin)}] $::outline(spine_y1)] \
    [list $::outline(region_x0) $::outline(region_y0) $::outline(region_x1) $::outline(region_y1)]]
