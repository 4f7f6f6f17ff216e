# Clock trunk rule

# Measure the trunks of the loaded block
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# Grade rule
# Trunks run on Metal4 and Metal5 at twice the layer's minimum width and
# spacing. Wire that lies wholly within 4 um of a pin of its net (about eight
# Metal4 tracks) is the router's way into that pin and may use any layer and
# width.
# Larger factors can be given to test the report.
set trunk_layers {Metal4 Metal5}
set width_factor 2.0
set spacing_factor 2.0
if {[info exists ::env(SLC_TRUNK_WIDTH_FACTOR)]} {
    set width_factor $::env(SLC_TRUNK_WIDTH_FACTOR)
}
if {[info exists ::env(SLC_TRUNK_SPACING_FACTOR)]} {
    set spacing_factor $::env(SLC_TRUNK_SPACING_FACTOR)
}
set stub_reach [expr {round(4.0 * $dbu)}]

# Sort a master into the kinds of the clock network
proc cell_kind {master} {
    if {[$master isBlock]} {
        return sink
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        return other
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    if {[get_property $cell is_sequential]} {
        return sink
    }
    if {[string match *mux* [$master getName]]} {
        return mux
    }
    return other
}

# Trace the clock networks from their ports
# A net is a trunk when it drives a clock buffer, inverter, gate or mux.
set pending {}
array unset seen
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
        lappend pending $net
    }
}
if {[llength $pending] == 0} {
    puts "trunk_report: FAIL, no clock port found"
    exit 1
}
set trunks {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getId])]} {
        continue
    }
    set seen([$net getId]) 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[cell_kind [$inst getMaster]] ni {buffer gate mux}} {
            continue
        }
        set drives_tree 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$drives_tree} {
        lappend trunks $net
    }
}

# Collect the pin shapes of a net
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Test whether a box lies within reach of another
proc within {ax0 ay0 ax1 ay1 reach bx0 by0 bx1 by1} {
    expr {$ax0 >= $bx0 - $reach && $ay0 >= $by0 - $reach && $ax1 <= $bx1 + $reach && $ay1 <= $by1 + $reach}
}

# Find the macros that no trunk may cross
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Add a length to a total by layer and width
proc add_length {totals_name key along} {
    upvar $totals_name totals
    if {![dict exists $totals $key]} {
        dict set totals $key 0.0
    }
    dict set totals $key [expr {[dict get $totals $key] + $along}]
}

# Collect a net's metal by layer, via landings included
proc net_metal {wire} {
    set metal {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend metal [list [[$shape getTechLayer] getName] 1 \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        set via [$shape getTechVia]
        set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
            lappend metal [list [[$box getTechLayer] getName] 0 \
                [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
    }
    return $metal
}

# Test whether other shapes cover a box completely
proc covered {x0 y0 x1 y1 others} {
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach box $others {
        lassign $box bx0 by0 bx1 by1
        foreach x [list $bx0 $bx1] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $by0 $by1] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i - 1}]]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j - 1}]]) / 2.0}]
            set inside 0
            foreach box $others {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# Measure every trunk segment
# A narrow piece that the net's wide wire and via landings cover entirely
# adds no narrow metal. The router leaves such pieces where a wide wire turns
# onto a via.
set lengths {}
set stub_lengths {}
set unrouted {}
set faults {}
set covered_count 0
set over_macro 0.0
set bucket_size [expr {10 * $dbu}]
set buckets {}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set pins [pin_boxes $net]
    set metal [net_metal $wire]
    set index -1
    foreach item $metal {
        incr index
        lassign $item layer_name segment x0 y0 x1 y1
        if {!$segment} {
            continue
        }
        set layer [$tech findLayer $layer_name]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set along [expr {double(max($x1 - $x0, $y1 - $y0) - $width) / $dbu}]
        set key "$layer_name [format %.2f [expr {double($width) / $dbu}]]"

        # Count wire near a pin as a stub
        set stub 0
        foreach box $pins {
            if {[within $x0 $y0 $x1 $y1 $stub_reach {*}$box]} {
                set stub 1
                break
            }
        }
        if {$stub} {
            add_length stub_lengths $key $along
            continue
        }

        # Hold the rest to the grade
        set least [expr {$width_factor * [$layer getWidth]}]
        if {$layer_name ni $trunk_layers || $width < $least - 1} {
            set others {}
            foreach other [lreplace $metal $index $index] {
                if {[lindex $other 0] eq $layer_name} {
                    lappend others [lrange $other 2 5]
                }
            }
            if {$layer_name in $trunk_layers && [covered $x0 $y0 $x1 $y1 $others]} {
                incr covered_count
                continue
            }
            lappend faults [list [$net getName] $layer_name [expr {double($width) / $dbu}] $along \
                [format "(%.2f %.2f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] \
                [list $x0 $y0 $x1 $y1]]
        } else {
            for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
                for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
                    dict lappend buckets "$layer_name $bx $by" [list [$net getId] $x0 $y0 $x1 $y1]
                }
            }
        }
        add_length lengths $key $along

        # Measure wire over a macro
        foreach box $macros {
            lassign $box mx0 my0 mx1 my1
            set cover_x [expr {min($x1, $mx1) - max($x0, $mx0)}]
            set cover_y [expr {min($y1, $my1) - max($y0, $my0)}]
            if {$cover_x > 0 && $cover_y > 0} {
                set over_macro [expr {$over_macro + double(max($cover_x, $cover_y)) / $dbu}]
            }
        }
    }
}

# Measure the spacing from trunk wire to every other net
# The router's own checker holds non-default nets only to the LEF's spacing,
# so the doubled spacing is measured here against wires, vias, supply
# shapes and pins on the trunk layers.
proc near_shapes {layer net_id x0 y0 x1 y1} {
    global buckets bucket_size spacing_faults spacing_nets spacing_others spacing_factor tech dbu
    set space [expr {round($spacing_factor * [[$tech findLayer $layer] getSpacing])}]
    for {set bx [expr {($x0 - $space) / $bucket_size}]} {$bx <= ($x1 + $space) / $bucket_size} {incr bx} {
        for {set by [expr {($y0 - $space) / $bucket_size}]} {$by <= ($y1 + $space) / $bucket_size} {incr by} {
            if {![dict exists $buckets "$layer $bx $by"]} {
                continue
            }
            foreach trunk [dict get $buckets "$layer $bx $by"] {
                lassign $trunk trunk_id tx0 ty0 tx1 ty1
                if {$trunk_id == $net_id} {
                    continue
                }
                set dx [expr {max(0, max($x0 - $tx1, $tx0 - $x1))}]
                set dy [expr {max(0, max($y0 - $ty1, $ty0 - $y1))}]
                set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
                if {$distance < $space - 1} {
                    set trunk_name [[odb::dbNet_getNet [ord::get_db_block] $trunk_id] getName]
                    dict set spacing_faults "$trunk_id $tx0 $ty0 $layer" \
                        [format "%s on %s, %.3f um from another net at (%.2f %.2f)" $trunk_name $layer \
                            [expr {$distance / $dbu}] [expr {double($tx0) / $dbu}] [expr {double($ty0) / $dbu}]]
                    dict lappend spacing_nets $trunk_name [list $tx0 $ty0 $tx1 $ty1]
                    dict lappend spacing_others $trunk_name [list $layer $x0 $y0 $x1 $y1]
                }
            }
        }
    }
}
set spacing_faults {}
set spacing_nets {}
set spacing_others {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach item [net_metal $wire] {
            lassign $item layer_name segment x0 y0 x1 y1
            if {$layer_name in $trunk_layers} {
                near_shapes $layer_name [$net getId] $x0 $y0 $x1 $y1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
                near_shapes [$layer getName] [$net getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
                    near_shapes [$layer getName] [$net getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
}

