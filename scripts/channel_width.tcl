# Channel width between partitions

# Read the layout
# The flow's session gives the technology, cell and macro views. SLC_DEF names
# the layout, SLC_PARTITION the partition's master and SLC_CHANNEL_LIMIT the
# widest plain channel in microns.
set partition_master [expr {[info exists ::env(SLC_PARTITION)] ? $::env(SLC_PARTITION) : "slc_part"}]
set limit [expr {[info exists ::env(SLC_CHANNEL_LIMIT)] ? $::env(SLC_CHANNEL_LIMIT) : 30.0}]
set output_pattern [expr {[info exists ::env(SLC_OUTPUT_PORTS)] ? $::env(SLC_OUTPUT_PORTS) : "out_*"}]
puts "channel_width: $::env(SLC_DEF), plain channels at most $limit um"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SLC_DEF)
set block [ord::get_db_block]

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
if {[llength $partitions] < 2} {
    puts "channel_width: FAIL, [llength $partitions] instances of $partition_master, so no channel to measure"
    exit 1
}

# Return a box as a list of microns
proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# Name the edge of a partition that holds its signal pins
proc pin_edge {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set sum_x [expr {$sum_x + ($px0 + $px1) / 2.0}]
        set sum_y [expr {$sum_y + ($py0 + $py1) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set best none
    set nearest 1e12
    foreach {edge distance} $distances {
        if {$distance < $nearest} {
            set nearest $distance
            set best $edge
        }
    }
    return $best
}

# Tell whether any other partition reaches into a box
proc box_blocked {box partitions skip} {
    lassign $box x0 y0 x1 y1
    foreach inst $partitions {
        if {$inst in $skip} {
            continue
        }
        lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
        if {$ix0 < $x1 && $ix1 > $x0 && $iy0 < $y1 && $iy1 > $y0} {
            return 1
        }
    }
    return 0
}

# Find the output ports whose pins stand in a span along the die edge
proc ports_in_span {block pattern axis low high} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
        set middle [expr {$axis eq "x" ? ($px0 + $px1) / 2.0 : ($py0 + $py1) / 2.0}]
        if {$middle >= $low && $middle <= $high} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Measure every gap between two partitions that face each other
# A gap whose two edges both hold the partitions' pins is the spine, and a
# gap at whose mouth the output ports stand is the output channel. Every
# other gap is a plain channel.
set plain 0
set failed 0
set count [llength $partitions]
for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
        if {$i == $j} {
            continue
        }
        set first [lindex $partitions $i]
        set second [lindex $partitions $j]
        lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [$second getBBox]] bx0 by0 bx1 by1

        # Take the pair once, with the second east of or above the first
        if {$bx0 >= $ax1} {
            set axis x
            set width [expr {$bx0 - $ax1}]
            set low [expr {max($ay0, $by0)}]
            set high [expr {min($ay1, $by1)}]
            set gap [list $ax1 $low $bx0 $high]
            set facing [list east west]
        } elseif {$by0 >= $ay1} {
            set axis y
            set width [expr {$by0 - $ay1}]
            set low [expr {max($ax0, $bx0)}]
            set high [expr {min($ax1, $bx1)}]
            set gap [list $low $ay1 $high $by0]
            set facing [list north south]
        } else {
            continue
        }
        if {$high - $low <= 0.0 || [box_blocked $gap $partitions [list $first $second]]} {
            continue
        }

        # Classify the gap
        set names "[$first getName] and [$second getName]"
        set length [expr {$high - $low}]
        if {[pin_edge $first] eq [lindex $facing 0] && [pin_edge $second] eq [lindex $facing 1]} {
            puts [format "channel_width: spine between %s, %.2f um high over %.2f um, not a channel" \
                $names $width $length]
            continue
        }
        if {$axis eq "x"} {
            set ports [ports_in_span $block $output_pattern x $ax1 $bx0]
        } else {
            set ports [ports_in_span $block $output_pattern y $ay1 $by0]
        }
        if {[llength $ports] > 0} {
            puts [format "channel_width: output channel between %s, %.2f um wide over %.2f um, %d output\
                ports at its mouth, widened on purpose" $names $width $length [llength $ports]]
            continue
        }
        incr plain
        if {$width > $limit} {
            incr failed
            puts [format "channel_width: plain channel between %s, %.2f um wide over %.2f um, FAIL (over %.2f um)" \
                $names $width $length $limit]
        } else {
            puts [format "channel_width: plain channel between %s, %.2f um wide over %.2f um, pass" \
                $names $width $length]
        }
    }
}

# Judge
if {$plain == 0} {
    puts "channel_width: FAIL, no plain channel found between the partitions"
    exit 1
}
if {$failed > 0} {
    puts "channel_width: FAIL, $failed of $plain plain channels are over $limit um"
    exit 1
}
puts "channel_width: PASS, $plain plain channels within $limit um"
