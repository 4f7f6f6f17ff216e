# slc_top outline

# Take the partition's abstract
# Run as a script (tclsh flow/top/outline.tcl PART_LEF die|core|summary), this
# prints a polygon for the flow's settings. Hooks source it and read ::outline().
if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
    set part_lef [lindex $::argv 0]
} else {
    set part_lef $::env(TOP_PART_LEF)
}

# Read the partition's size from its abstract
set lef_file [open $part_lef]
set lef_text [read $lef_file]
close $lef_file
set macro_text [string range $lef_text [string first "MACRO slc_part" $lef_text] end]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $macro_text -> part_width part_height]} {
    error "outline: no size of slc_part in $part_lef"
}

# Snap a length up to a grid
proc outline_snap {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Margins, halos, channels and spine
# The core margin is a whole number of sites and rows, so that macros on the
# core's edge stand on the row grid.
set ::outline(margin) 20.16
set ::outline(margin_y) 22.68
set ::outline(row) 3.78
set ::outline(part_halo) 10.08
set ::outline(sram_halo) 20.16
set ::outline(plain_channel) 29.76
set ::outline(output_channel) 60.00
set ::outline(spine) 200.34
set ::outline(notch_width_share) 0.40
set ::outline(notch_height_share) 0.45
set ::outline(part_width) $part_width
set ::outline(part_height) $part_height

# Width from the south band
set margin $::outline(margin)
set ::outline(part0_x) $margin
set ::outline(part1_x) [expr {$margin + $part_width + $::outline(plain_channel)}]
set ::outline(part2_x) [expr {$::outline(part1_x) + $part_width + $::outline(output_channel)}]
set band_width [expr {$::outline(part2_x) + $part_width + $margin}]
set ::outline(width) [outline_snap $band_width 0.48]

# Height from the spine, whose top edge meets the notch at 0.55 H
set margin_y $::outline(margin_y)
set row $::outline(row)
set ::outline(band_y) $margin_y
set ::outline(spine_y0) [expr {$margin_y + $part_height}]
set spine_top [expr {$::outline(spine_y0) + $::outline(spine)}]
set ::outline(spine_y1) [expr {$margin_y + [outline_snap [expr {$spine_top - $margin_y}] $row]}]
set height [expr {$::outline(spine_y1) / (1.0 - $::outline(notch_height_share))}]

# Grow the leg where u_part3 would not fit in it
# The notch is then a little more than its share of the height.
set leg_height [expr {$::outline(spine_y1) + $part_height + $margin_y}]
set height [expr {max($height, $leg_height)}]
set ::outline(height) [expr {[outline_snap [expr {$height - 2 * $margin_y}] $row] + 2 * $margin_y}]

# Notch corner, on the site grid
set ::outline(notch_x) [outline_snap [expr {(1.0 - $::outline(notch_width_share)) * $::outline(width)}] 0.48]
set ::outline(notch_y) $::outline(spine_y1)

# u_part3 stands on the spine in the leg
set ::outline(part3_x) $margin
set ::outline(part3_y) $::outline(notch_y)

# Top region between u_part3 and the notch
set ::outline(region_x0) [expr {$margin + $part_width}]
set ::outline(region_x1) [expr {$::outline(notch_x) - $margin}]
set ::outline(region_y0) $::outline(notch_y)
set ::outline(region_y1) [expr {$::outline(height) - $margin_y}]

# Die and core polygons, counter-clockwise from the origin
set width $::outline(width)
set height $::outline(height)
set notch_x $::outline(notch_x)
set notch_y $::outline(notch_y)
set ::outline(die) [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set ::outline(core) [list $margin $margin_y \
    [expr {$width - $margin}] $margin_y \
    [expr {$width - $margin}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin_y}] \
    $margin [expr {$height - $margin_y}]]

# Print the outline when run as a script
if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
    switch -- [lindex $::argv 1] {
        die {
            puts [lmap value $::outline(die) {format %.2f $value}]
        }
        core {
            puts [lmap value $::outline(core) {format %.2f $value}]
        }
        default {
            foreach key [lsort [array names ::outline]] {
                puts [format "%-20s %s" $key $::outline($key)]
            }
        }
    }
}
