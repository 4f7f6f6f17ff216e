# Tie cell sharing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the settings
set fanout_limit $::env(SLC_TIE_FANOUT)
if {![string is integer -strict $fanout_limit] || $fanout_limit < 1} {
    error "tie_share: SLC_TIE_FANOUT '$fanout_limit' is no fanout"
}
set span_um $::env(SLC_TIE_SPAN)
if {![string is double -strict $span_um] || $span_um <= 0} {
    error "tie_share: SLC_TIE_SPAN '$span_um' is no length"
}
set span_limit [expr {round($span_um * $dbu)}]
set bucket [expr {max(1, $span_limit / 4)}]
set reach [expr {($span_limit + $bucket - 1) / $bucket}]

# Place along a Hilbert curve over the core
proc tie_share_curve {core x y} {
    set order 1024
    set x [expr {min($order - 1, max(0, int(($x - [$core xMin]) * double($order) / [$core dx])))}]
    set y [expr {min($order - 1, max(0, int(($y - [$core yMin]) * double($order) / [$core dy])))}]
    set index 0
    for {set step [expr {$order / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$order - 1 - $x}]
                set y [expr {$order - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Half perimeter round some points
proc tie_share_span {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

set total_before 0
set total_after 0
set total_floor 0
set created 0
foreach master_name $::env(SLC_TIE_CELLS) {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "tie_share: no master $master_name"
    }
    set outputs [lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        $mterm getName
    }]
    if {[llength $outputs] != 1} {
        error "tie_share: $master_name has outputs '$outputs', not one"
    }
    set output [lindex $outputs 0]

    # Collect the ties and their loads
    # A tie under dont_touch, on a net under dont_touch or with a port, or
    # serving a spare keeps its loads as they are.
    set pool {}
    set empty {}
    set held 0
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            lappend empty $inst
            continue
        }
        set loads {}
        set keep [expr {[$inst isDoNotTouch] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$load getId] == [$inst getId]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                error "tie_share: net [$net getName] of [$inst getName] has a second driver [$load getName]"
            }
            if {[string match spare_* [$load getName]]} {
                set keep 1
            }
            lappend loads $iterm
        }
        if {$keep} {
            incr held
            continue
        }
        lappend pool $inst
        if {[llength $loads] == 0} {
            continue
        }
        foreach iterm $loads {
            set load [$iterm getInst]
            if {![$load isPlaced]} {
                error "tie_share: [$load getName] on a tie net has no location"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [$load getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set group [$load getGroup]
            set region [expr {$group eq "NULL" ? "" : [$group getName]}]
            lappend points [list $x $y $iterm $inst $region [tie_share_curve $core $x $y]]
        }
    }
    set before [expr {[llength $pool] + [llength $empty]}]
    set pin_count [llength $points]

    # Group the pins of each region
    # Seeds follow the Hilbert curve, so that the sweep leaves few pins
    # behind, and each seed takes its nearest free pins while the box round
    # the group stays within the span.
    set groups {}
    array unset grid
    array unset taken
    set order [lsort -integer -index 5 $points]
    set index 0
    foreach point $order {
        lassign $point x y
        lappend grid([lindex $point 4],[expr {$x / $bucket}],[expr {$y / $bucket}]) $index
        incr index
    }
    for {set seed 0} {$seed < [llength $order]} {incr seed} {
        if {[info exists taken($seed)]} {
            continue
        }
        lassign [lindex $order $seed] sx sy
        set region [lindex $order $seed 4]
        set candidates {}
        set gx [expr {$sx / $bucket}]
        set gy [expr {$sy / $bucket}]
        for {set i [expr {$gx - $reach}]} {$i <= $gx + $reach} {incr i} {
            for {set j [expr {$gy - $reach}]} {$j <= $gy + $reach} {incr j} {
                if {![info exists grid($region,$i,$j)]} {
                    continue
                }
                foreach other $grid($region,$i,$j) {
                    if {$other == $seed || [info exists taken($other)]} {
                        continue
                    }
                    lassign [lindex $order $other] x y
                    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$distance <= $span_limit} {
                        lappend candidates [list $distance $other]
                    }
                }
            }
        }
        set members [list $seed]
        set taken($seed) 1
        set box [list $sx $sx $sy $sy]
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {[llength $members] == $fanout_limit} {
                break
            }
            set other [lindex $candidate 1]
            lassign [lindex $order $other] x y
            lassign $box x0 x1 y0 y1
            set grown [list [expr {min($x0, $x)}] [expr {max($x1, $x)}] [expr {min($y0, $y)}] [expr {max($y1, $y)}]]
            lassign $grown x0 x1 y0 y1
            if {$x1 - $x0 + $y1 - $y0 > $span_limit} {
                continue
            }
            set box $grown
            lappend members $other
            set taken($other) 1
        }
        lappend groups [lmap member $members {lindex $order $member}]
    }

    # Keep the tie that serves most of each group
    # Each kept tie is held under dont_touch, because the tree builder and the
    # timing repairs otherwise give every SRAM input its own tie cell again.
    array unset used
    set largest_span 0
    set farthest 0
    set width [$master getWidth]
    set height [$master getHeight]
    foreach group $groups {
        array unset votes
        foreach point $group {
            set tie [lindex $point 3]
            if {![info exists used($tie)]} {
                incr votes($tie)
            }
        }
        set tie ""
        set best 0
        foreach candidate [array names votes] {
            if {$votes($candidate) > $best} {
                set tie $candidate
                set best $votes($candidate)
            }
        }
        if {$tie eq ""} {
            foreach candidate $pool {
                if {![info exists used($candidate)]} {
                    set tie $candidate
                    break
                }
            }
        }
        if {$tie eq ""} {
            set name "tie_share_${master_name}_$created"
            set tie [odb::dbInst_create $block $master $name]
            set tie_net [odb::dbNet_create $block $name]
            if {$tie eq "NULL" || $tie_net eq "NULL"} {
                error "tie_share: cannot make tie $name"
            }
            $tie_net setSigType SIGNAL
            [$tie findITerm $output] connect $tie_net
            incr created
        }
        set used($tie) 1
        set net [[$tie findITerm $output] getNet]

        # Move the group's pins onto the kept tie's net
        foreach point $group {
            set iterm [lindex $point 2]
            if {[[$iterm getNet] getId] != [$net getId]} {
                $iterm disconnect
                $iterm connect $net
            }
        }

        # Place the tie amid its pins, in their region
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set x [expr {$x / [llength $group] - $width / 2}]
        set y [expr {$y / [llength $group] - $height / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set region [lindex $group 0 4]
        set old_group [$tie getGroup]
        set old_region [expr {$old_group eq "NULL" ? "" : [$old_group getName]}]
        if {$old_region ne $region} {
            if {$old_group ne "NULL"} {
                $old_group removeInst $tie
            }
            if {$region ne ""} {
                [$block findGroup $region] addInst $tie
            }
        }

        set span [tie_share_span $group]
        set largest_span [expr {max($largest_span, $span)}]
        foreach point $group {
            set distance [expr {abs([lindex $point 0] - $x - $width / 2) + abs([lindex $point 1] - $y - $height / 2)}]
            set farthest [expr {max($farthest, $distance)}]
        }
    }

    # Delete the ties and nets left without loads
    set deleted 0
    foreach tie [concat $pool $empty] {
        if {[info exists used($tie)]} {
            continue
        }
        set net [[$tie findITerm $output] getNet]
        if {$net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                error "tie_share: [$tie getName] still has loads on [$net getName]"
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $tie
        incr deleted
    }

    # Check every tie against the fanout limit
    set after 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} {
            continue
        }
        incr after
        set net [[$inst findITerm $output] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > $fanout_limit} {
            error "tie_share: [$inst getName] drives $loads loads, over $fanout_limit"
        }
    }
    set floor [expr {($pin_count + $fanout_limit - 1) / $fanout_limit + $held}]
    puts [format "tie_share: %s %d ties before, %d after, floor %d, %d pins in %d groups, %d ties held, %d deleted" \
        $master_name $before $after $floor $pin_count [llength $groups] $held $deleted]
    puts [format "tie_share: %s largest span %.1f um, farthest pin %.1f um from its tie" \
        $master_name [expr {double($largest_span) / $dbu}] [expr {double($farthest) / $dbu}]]
    incr total_before $before
    incr total_after $after
    incr total_floor $floor
}

# Connect the supplies of new ties
if {$created > 0} {
    global_connect
}
puts "tie_share: $total_before ties before, $total_after after, floor $total_floor, $created made"
