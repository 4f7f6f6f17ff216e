# slc_top placement regions

source [file join [file dirname [info script]] outline.tcl]

# Group the registers whose names match a pattern into a region of one box
# The box is snapped inwards to whole sites and rows.
proc top_region {name patterns box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    set site 0.48
    set row $::outline(row)
    set x0 [expr {round(ceil($x0 / $site) * $site * $dbu)}]
    set x1 [expr {round(floor($x1 / $site) * $site * $dbu)}]
    set y0 [expr {round(($::outline(margin_y) + ceil(($y0 - $::outline(margin_y)) / $row) * $row) * $dbu)}]
    set y1 [expr {round(($::outline(margin_y) + floor(($y1 - $::outline(margin_y)) / $row) * $row) * $dbu)}]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "regions: nothing matches $patterns for $name"
    }
    puts [format "regions: %-12s %5d cells in %s" $name $count \
        [lmap value [list $x0 $y0 $x1 $y1] {format %.2f [expr {double($value) / $dbu}]}]]
}

# Find the x span of a partition's signal pins
proc top_pin_field {inst} {
    set x0 1e12
    set x1 -1e12
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
        set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    }
    return [list $x0 $x1]
}

set block [ord::get_db_block]

# Put each spine bank beside its partition's pin field
# The band's banks take the lower half of the spine and u_part3's the upper
# half, because u_part3's pin edge faces down onto the spine.
set bank_halo 12.0
set spine_middle [expr {($::outline(spine_y0) + $::outline(spine_y1)) / 2.0}]
set index 0
foreach pattern $::env(SLC_BANK_PATTERNS) {
    lassign [top_pin_field [$block findInst u_part$index]] x0 x1
    if {$index < 3} {
        set y0 [expr {$::outline(spine_y0) + $bank_halo}]
        set y1 $spine_middle
    } else {
        set y0 $spine_middle
        set y1 [expr {$::outline(spine_y1) - $bank_halo}]
    }
    top_region bank$index $pattern [list $x0 $y0 $x1 $y1]
    incr index
}

# Put the link FIFO beside the stream pins on the notch edge
# Its write side runs on link_clk straight from the pins, and its read side
# feeds the decoder below it. The box is wide and low, because in a column
# 300 um wide the wires from the 1,024 words to the read multiplexer at its
# foot overflowed the column's vertical tracks.
set fifo_width 600.0
set fifo_height 330.0
set fifo_y0 [expr {$::outline(region_y0) + $bank_halo}]
top_region link_fifo $::env(SLC_LINK_PATTERN) [list \
    [expr {$::outline(region_x1) - $fifo_width}] $fifo_y0 $::outline(region_x1) [expr {$fifo_y0 + $fifo_height}]]
