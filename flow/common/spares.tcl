# Spare cells
#
# Procedures that the placement and clock tree hooks source. Every spare, and
# every tie cell and tie net that serves one, is named from the prefix
# spare_, so that each stage finds them by query. doc/physical.rst, Spare
# cells, derives the kinds, the count and the grid.
#
# Settings, from the level's configuration:
#   SLC_SPARE_CELLS      master:count pairs that make one cluster
#   SLC_SPARE_RADIUS     largest distance, in microns, from the middle of a
#                        tile to its corner, half its width plus half its
#                        height
#   SLC_SPARE_MIN_CELLS  functional cells a tile needs for a cluster
#   SLC_SPARE_CLOCK      clock port whose net clocks the spare flops
#   SLC_SPARE_TABLE      table of the spares as placed, for the spare report

set ::spare_prefix spare_
set ::spare_tie_fanout 8

proc spare_block {} {
    return [ord::get_db_block]
}

# Spares, tie cells included, by name prefix
proc spare_insts {} {
    set found {}
    foreach inst [[spare_block] getInsts] {
        if {[string match "${::spare_prefix}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc spare_nets {} {
    set found {}
    foreach net [[spare_block] getNets] {
        if {[string match "${::spare_prefix}*" [$net getName]]} {
            lappend found $net
        }
    }
    return $found
}

proc spare_is_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Keep every spare where and as it is
# dont_touch stops repair from resizing, buffering or removing a spare or
# its ties, and LOCKED stops every placer from moving it.
proc spare_protect {step} {
    set count 0
    foreach inst [spare_insts] {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        incr count
    }
    foreach net [spare_nets] {
        $net setDoNotTouch 1
    }
    puts "spares: $step, $count spare and tie cells dont_touch and locked"
}

# Free the spare flops for the tree builder alone
# The builder moves each sink's clock pin onto a leaf net, which a
# dont_touch instance refuses. The flops stay LOCKED, so nothing moves them.
proc spare_release_flops {step} {
    set count 0
    foreach inst [spare_insts] {
        if {[spare_is_flop $inst]} {
            $inst setDoNotTouch 0
            incr count
        }
    }
    puts "spares: $step, $count spare flops free for the clock tree"
}

# Rows as boxes with their orientation
proc spare_rows {} {
    set rows {}
    foreach row [[spare_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
    return $rows
}

proc spare_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Boxes that a cluster may not touch: fixed instances with their halos,
# placement blockages and clusters already placed
proc spare_obstacles {} {
    set boxes {}
    foreach inst [[spare_block] getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow {0 0 0 0}
        if {$halo ne "NULL"} {
            set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        lappend boxes [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
    }
    foreach blockage [[spare_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# A place for a cluster of two rows and the given width near a target
# Returns the lower row's origin and both rows' orientations, or {} where the
# search box holds none.
proc spare_find_place {rows obstacles target width search} {
    lassign $target tx ty
    lassign $search sx0 sy0 sx1 sy1
    set site [expr {round(0.48 * [[spare_block] getDbUnitsPerMicron])}]
    set best {}
    set best_distance -1
    foreach lower $rows {
        lassign $lower lx0 ly0 lx1 ly1 lorient
        if {$ly0 < $sy0 || $ly1 > $sy1} {
            continue
        }
        # The upper row must start at the lower row's top and cover the span
        foreach upper $rows {
            lassign $upper ux0 uy0 ux1 uy1 uorient
            if {$uy0 != $ly1} {
                continue
            }
            if {$uy1 > $sy1} {
                continue
            }
            set x0 [expr {max($lx0, $ux0, $sx0)}]
            set x1 [expr {min($lx1, $ux1, $sx1) - $width}]
            if {$x1 < $x0} {
                continue
            }
            # Snap the start to the site grid of the lower row
            set want [expr {min(max($tx - $width / 2, $x0), $x1)}]
            foreach x [list $want [expr {$x0}] [expr {$x1}]] {
                set x [expr {$lx0 + int(ceil(double($x - $lx0) / $site)) * $site}]
                if {$x < $x0 || $x > $x1} {
                    continue
                }
                set box [list $x $ly0 [expr {$x + $width}] $uy1]
                set clash 0
                foreach obstacle $obstacles {
                    if {[spare_overlaps $box $obstacle]} {
                        set clash 1
                        break
                    }
                }
                if {$clash} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $tx) + abs(($ly0 + $uy1) / 2 - $ty)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list $x $ly0 $lorient $uy0 $uorient $box]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Tiles of an area, none further than the radius from its middle to a corner
# The tile's height is the area's split into rows of at most the radius, and
# its width what remains of twice the radius; where the area is narrower than
# it is tall, the same in the other direction. The fewer tiles win.
proc spare_tiles {width height radius} {
    set ny [expr {max(1, int(ceil(double($height) / $radius)))}]
    set across [expr {2 * $radius - double($height) / $ny}]
    set nx [expr {max(1, int(ceil($width / $across)))}]
    set mx [expr {max(1, int(ceil(double($width) / $radius)))}]
    set down [expr {2 * $radius - double($width) / $mx}]
    set my [expr {max(1, int(ceil($height / $down)))}]
    if {$mx * $my < $nx * $ny} {
        return [list $mx $my]
    }
    return [list $nx $ny]
}

# Functional standard cells, as centers
proc spare_functional_centers {} {
    set centers {}
    foreach inst [[spare_block] getInsts] {
        if {[string match "${::spare_prefix}*" [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centers
}

# Largest distance from a functional cell to the nearest cluster's centre
proc spare_distance {centers clusters} {
    set dbu [[spare_block] getDbUnitsPerMicron]
    set points {}
    foreach cluster $clusters {
        lassign [lindex $cluster 0 5] x0 y0 x1 y1
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set worst 0
    set worst_at {}
    foreach center $centers {
        lassign $center cx cy
        set best -1
        foreach point $points {
            lassign $point px py
            set d [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$best < 0 || $d < $best} {
                set best $d
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_at $center
        }
    }
    puts [format "spares: largest distance from a functional cell to a cluster centre %.1f um, from (%.1f %.1f)" \
        [expr {double($worst) / $dbu}] [expr {double([lindex $worst_at 0]) / $dbu}] \
        [expr {double([lindex $worst_at 1]) / $dbu}]]
}

# Place the clusters on the grid, tie them and protect them
# areas: boxes {x0 y0 x1 y1} in microns that hold the grid
proc spare_create {areas_um} {
    set block [spare_block]
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set radius [expr {round($::env(SLC_SPARE_RADIUS) * $dbu)}]
    set min_cells $::env(SLC_SPARE_MIN_CELLS)

    # The cluster's masters, split by width over two rows
    set lower {}
    set upper {}
    set lower_width 0
    set upper_width 0
    set masters {}
    foreach entry $::env(SLC_SPARE_CELLS) {
        lassign [split $entry :] name count
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend masters [list $master $i]
        }
    }
    # Inputs to tie: low except the flops' reset
    set low_pins 0
    set high_pins 0
    foreach entry $masters {
        set master [lindex $entry 0]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch -- [$mterm getName] {
                CLK {}
                RESET_B {incr high_pins}
                default {incr low_pins}
            }
        }
    }
    set tielo [$db findMaster sg13g2_tielo]
    set tiehi [$db findMaster sg13g2_tiehi]
    set low_ties [expr {($low_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    set high_ties [expr {($high_pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set i 0} {$i < $low_ties} {incr i} {
        lappend masters [list $tielo $i]
    }
    for {set i 0} {$i < $high_ties} {incr i} {
        lappend masters [list $tiehi $i]
    }
    set total_width 0
    foreach entry $masters {
        incr total_width [[lindex $entry 0] getWidth]
    }
    set half [expr {$total_width / 2}]
    foreach entry [lsort -decreasing -command {apply {{a b} {
            expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $masters] {
        if {$lower_width + [[lindex $entry 0] getWidth] <= $half || $lower_width == 0} {
            lappend lower $entry
            incr lower_width [[lindex $entry 0] getWidth]
        } else {
            lappend upper $entry
            incr upper_width [[lindex $entry 0] getWidth]
        }
    }
    set width [expr {max($lower_width, $upper_width)}]

    # Clock net of the spare flops
    set clock_term [$block findBTerm $::env(SLC_SPARE_CLOCK)]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        error "spares: clock port $::env(SLC_SPARE_CLOCK) has no net"
    }
    set clock_net [$clock_term getNet]

    # Tiles of each area
    set areas {}
    foreach area $areas_um {
        lappend areas [lmap value $area {expr {round($value * $dbu)}}]
    }
    set centers [spare_functional_centers]
    set rows [spare_rows]
    set obstacles [spare_obstacles]
    set clusters {}
    set skipped_sparse 0
    set skipped_place 0
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        lassign [spare_tiles [expr {$ax1 - $ax0}] [expr {$ay1 - $ay0}] $radius] nx ny
        set tile_w [expr {($ax1 - $ax0) / $nx}]
        set tile_h [expr {($ay1 - $ay0) / $ny}]
        for {set iy 0} {$iy < $ny} {incr iy} {
            for {set ix 0} {$ix < $nx} {incr ix} {
                set tx0 [expr {$ax0 + $ix * $tile_w}]
                set ty0 [expr {$ay0 + $iy * $tile_h}]
                set tx1 [expr {$ix == $nx - 1 ? $ax1 : $tx0 + $tile_w}]
                set ty1 [expr {$iy == $ny - 1 ? $ay1 : $ty0 + $tile_h}]
                # Aim at the middle of the box round the tile's cells, which
                # lies within the radius of each of them
                set count 0
                set bx0 $tx1
                set by0 $ty1
                set bx1 $tx0
                set by1 $ty0
                foreach center $centers {
                    lassign $center cx cy
                    if {$cx >= $tx0 && $cx < $tx1 && $cy >= $ty0 && $cy < $ty1} {
                        incr count
                        set bx0 [expr {min($bx0, $cx)}]
                        set by0 [expr {min($by0, $cy)}]
                        set bx1 [expr {max($bx1, $cx)}]
                        set by1 [expr {max($by1, $cy)}]
                    }
                }
                if {$count < $min_cells} {
                    incr skipped_sparse
                    continue
                }
                set target [list [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
                set place [spare_find_place $rows $obstacles $target $width [list $tx0 $ty0 $tx1 $ty1]]
                if {$place eq {}} {
                    incr skipped_place
                    puts [format "spares: no place for a cluster in the tile at (%.2f %.2f), %d cells" \
                        [expr {double($tx0) / $dbu}] [expr {double($ty0) / $dbu}] $count]
                    continue
                }
                lappend obstacles [lindex $place 5]
                lappend clusters [list $place $count]
            }
        }
    }
    if {[llength $clusters] == 0} {
        error "spares: no cluster could be placed"
    }

    # Make, place, tie and clock each cluster
    set table [open $::env(SLC_SPARE_TABLE) w]
    puts $table "# Spare cells as placed, written by flow/common/spares.tcl"
    puts $table "# radius_um $::env(SLC_SPARE_RADIUS) clusters [llength $clusters] dbu $dbu"
    puts $table "# name master cluster x y orient"
    set index 0
    set spare_count 0
    set tie_count 0
    foreach cluster $clusters {
        lassign $cluster place count
        lassign $place x ly lorient uy uorient box
        set tag [format "%sc%02d" $::spare_prefix $index]
        set made {}
        foreach {row_entries y orient} [list $lower $ly $lorient $upper $uy $uorient] {
            set cx $x
            foreach entry $row_entries {
                lassign $entry master i
                set short [string range [$master getName] 7 end]
                set inst [odb::dbInst_create $block $master "${tag}_${short}_$i"]
                $inst setOrient $orient
                $inst setLocation $cx $y
                $inst setPlacementStatus LOCKED
                puts $table [format "%s %s %02d %d %d %s" [$inst getName] [$master getName] $index $cx $y $orient]
                incr cx [$master getWidth]
                lappend made $inst
            }
        }

        # One net for each tie cell
        set ties(lo) {}
        set ties(hi) {}
        foreach inst $made {
            switch -- [[$inst getMaster] getName] {
                sg13g2_tielo {set kind lo; set pin L_LO}
                sg13g2_tiehi {set kind hi; set pin L_HI}
                default {continue}
            }
            set net [odb::dbNet_create $block "${tag}_${kind}_[llength $ties($kind)]"]
            $net setSigType SIGNAL
            [$inst findITerm $pin] connect $net
            lappend ties($kind) $net
            incr tie_count
        }

        # Tie every input, eight to a tie cell, and clock the flops
        set used(lo) 0
        set used(hi) 0
        foreach inst $made {
            if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                continue
            }
            incr spare_count
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                    continue
                }
                set kind [expr {[$mterm getName] eq "RESET_B" ? "hi" : "lo"}]
                set slot [expr {$used($kind) / $::spare_tie_fanout}]
                if {$slot >= [llength $ties($kind)]} {
                    error "spares: $tag has too few tie cells for its inputs"
                }
                $iterm connect [lindex $ties($kind) $slot]
                incr used($kind)
            }
        }
        lassign $box bx0 by0 bx1 by1
        puts [format "spares: cluster %02d at (%.2f %.2f) to (%.2f %.2f), %d functional cells in its tile" \
            $index [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] \
            [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}] $count]
        incr index
    }
    close $table

    spare_distance $centers $clusters

    # Global connection of the new cells' supply pins
    global_connect
    spare_protect "created"
    puts [format "spares: %d clusters of %d spares and %d tie cells, %d tiles too sparse, %d with no place" \
        [llength $clusters] $spare_count $tie_count $skipped_sparse $skipped_place]
}
