# Reroute of the trunks off the grade's rule

# Return the signal nets with wire on Metal2 to Metal5 near some boxes
proc nets_near {boxes reach} {
    set found {}
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] < $x1 + $reach && [$shape xMax] > $x0 - $reach
                        && [$shape yMin] < $y1 + $reach && [$shape yMax] > $y0 - $reach} {
                    lappend found [$net getName]
                    break
                }
            }
            if {[lindex $found end] eq [$net getName]} {
                break
            }
        }
    }
    return $found
}

# Return the boxes on a layer near a box, of every net but one
# Wires and supply shapes count on the layer itself, vias where they land on
# it.
proc shapes_near {layer skip x0 y0 x1 y1 reach} {
    set found {}
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {$net eq $skip} {
            continue
        }
        set boxes {}
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $layer} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        } elseif {[$net getWire] ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} {
                        continue
                    }
                } elseif {[$shape getTechLayer] ne $layer} {
                    continue
                }
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $x0 - $reach && $bx0 < $x1 + $reach && $by1 > $y0 - $reach && $by0 < $y1 + $reach} {
                lappend found $box
            }
        }
    }
    return $found
}

# Return the box around a net's pins
proc pin_span {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    list $x0 $y0 $x1 $y1
}

# Measure the trunks against the rule, leaving the faults in ::faults
proc measure_trunks {} {
    uplevel #0 [list source [file join $::env(SLC_ROOT) scripts trunk_rule.tcl]]
    set boxes {}
    foreach fault $::faults {
        dict lappend boxes [lindex $fault 0] [lindex $fault 5]
    }
    dict for {name spacing_boxes} $::spacing_nets {
        dict lappend boxes $name {*}$spacing_boxes
    }
    return $boxes
}

# Reroute the nets that the rule finds, a few rounds at most
# The router breaks a trunk down to Metal2 or Metal3, or jogs it at minimum
# width, where other trunks crowd it. The first round routes those trunks
# again with every other wire in place. Where a trunk is still off the rule,
# the next round also reroutes the signal wires within 1 um of its faults.
# Each round's old wires are kept aside and put back if the round ends with
# more faults than it started with.
set block [ord::get_db_block]
set boxes [measure_trunks]

# Hold the trunks to their layers in this session's global routes too
if {[info exists ::env(SLC_TRUNK_LAYERS_TCL)] && $::env(SLC_TRUNK_LAYERS_TCL) ne ""} {
    source $::env(SLC_TRUNK_LAYERS_TCL)
}
set count [expr {[llength $::faults] + [dict size $::spacing_faults]}]
puts "trunk_reroute: [llength $::faults] shapes off the rule and [dict size $::spacing_faults] too close,\
    on [dict size $boxes] nets"
set earlier {}
set earlier_faults {}
for {set round 1} {$round <= $::env(SLC_TRUNK_REROUTE_ROUNDS) && $count > 0} {incr round} {

    # Add the neighbours of the trunks that a round has not mended
    set names [dict keys $boxes]
    set persistent {}
    dict for {name net_boxes} $boxes {
        if {$name in $earlier} {
            lappend persistent {*}$net_boxes
        }
    }
    if {[llength $persistent] > 0} {
        set reach [$block getDbUnitsPerMicron]
        set names [lsort -unique [concat $names [nets_near $persistent $reach]]]
    }
    set earlier [dict keys $boxes]

    # Keep the trunks clear of the shapes they came too close to
    # The router holds a trunk only to the layer's own spacing from supply
    # vias and pins, so each such shape stands behind a blockage of the
    # rule's extra spacing while the trunk is routed again.
    set blockages {}
    dict for {name others} $::spacing_others {
        foreach other $others {
            lassign $other layer_name x0 y0 x1 y1
            set layer [[ord::get_db_tech] findLayer $layer_name]
            set extra [expr {round(($::spacing_factor - 1.0) * [$layer getSpacing])}]
            set blockage [odb::dbObstruction_create $block $layer \
                [expr {$x0 - $extra}] [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
            $blockage setExceptPGNetsObstruction
            lappend blockages $blockage
        }
    }

    # Close the place of a fault that a round has not mended
    # A trunk that keeps its jog there must find another way past, so the
    # fault's own shape is blocked on its layer. A trunk that hops over to a
    # layer above its own finds another hop nearby, so that layer is blocked
    # over the whole span of the net's pins.
    foreach fault $::faults {
        set name [lindex $fault 0]
        if {$name ni $earlier_faults} {
            continue
        }
        set layer [[ord::get_db_tech] findLayer [lindex $fault 1]]
        lassign [lindex $fault 5] x0 y0 x1 y1
        if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]} {
            lassign [pin_span [$block findNet $name]] x0 y0 x1 y1
        }
        set blockage [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        $blockage setExceptPGNetsObstruction
        lappend blockages $blockage
    }

    # Close the tracks beside other shapes at a fault that a round has not mended
    # A trunk that passes a via landing or a supply fill shape closer than the
    # rule's spacing tapers to the minimum width beside it however often it
    # is routed. A blockage of half a trunk's width and the rule's spacing
    # round each shape on the fault's layer within 2 um sends it to a
    # track that is clear.
    foreach fault $::faults {
        set name [lindex $fault 0]
        if {$name ni $earlier_faults} {
            continue
        }
        set layer [[ord::get_db_tech] findLayer [lindex $fault 1]]
        lassign [lindex $fault 5] x0 y0 x1 y1
        set clearance [expr {round($::width_factor * [$layer getWidth] / 2.0
            + $::spacing_factor * [$layer getSpacing])}]
        set reach [expr {2 * [$block getDbUnitsPerMicron]}]
        foreach box [shapes_near $layer [$block findNet $name] $x0 $y0 $x1 $y1 $reach] {
            lassign $box bx0 by0 bx1 by1
            set blockage [odb::dbObstruction_create $block $layer [expr {$bx0 - $clearance}] \
                [expr {$by0 - $clearance}] [expr {$bx1 + $clearance}] [expr {$by1 + $clearance}]]
            $blockage setExceptPGNetsObstruction
            lappend blockages $blockage
        }
    }
    set earlier_faults [lmap fault $::faults {lindex $fault 0}]

    # Set the old wires aside and route the nets again
    set saved {}
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        dict set saved $name [$net getWire]
        odb::dbWire_detach [$net getWire]
    }
    global_route -end_incremental
    puts "trunk_reroute: round $round reroutes [llength $names] nets: [lrange $names 0 9]"
    uplevel #0 {detailed_route {*}$all_args}
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }

    # Keep the round only if it has fewer faults
    set round_boxes [measure_trunks]
    set round_count [expr {[llength $::faults] + [dict size $::spacing_faults]}]
    if {$round_count < $count} {
        dict for {name wire} $saved {
            odb::dbWire_destroy $wire
        }
        set boxes $round_boxes
        set count $round_count
        puts "trunk_reroute: round $round kept, [llength $::faults] shapes off the rule and\
            [dict size $::spacing_faults] too close"
    } else {
        dict for {name wire} $saved {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbWire_attach $wire $net
        }
        puts "trunk_reroute: round $round undone, it left $round_count faults against $count"

        # Repair what the router changed beside the listed nets
        uplevel #0 {detailed_route {*}$all_args}
        set boxes [measure_trunks]
        set count [expr {[llength $::faults] + [dict size $::spacing_faults]}]
    }
}

# Repair antennas that the new routes made
if {[check_antennas]} {
    repair_antennas
    uplevel #0 {detailed_route {*}$all_args}
    set boxes [measure_trunks]
}
puts "trunk_reroute: [llength $::faults] shapes off the rule and [dict size $::spacing_faults] too close\
    after the reroute"
