# Trunk shapes off the rule, pin by pin

# Read the routed database and the trunk report's faults
read_db $::env(SLC_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}
set report [open $::env(SLC_TRUNK_LOG)]
foreach line [split [read $report] \n] {
    if {[regexp {off the rule: (\S+) on (\S+), ([0-9.]+) um wide, ([0-9.]+) um long at \(([0-9.]+) ([0-9.]+)\)} \
            $line -> net layer width along x y]} {
        lappend faults [list $net $layer $width $along $x $y]
    }
}
close $report
if {[llength $faults] == 0} {
    puts "trunk_shapes: FAIL, no faults read from $::env(SLC_TRUNK_LOG)"
    exit 1
}

# Format a box in um
proc um {box} {
    lassign $box x0 y0 x1 y1
    set scale [expr {double($::dbu)}]
    format "(%.2f %.2f)-(%.2f %.2f)" [expr {$x0 / $scale}] [expr {$y0 / $scale}] \
        [expr {$x1 / $scale}] [expr {$y1 / $scale}]
}

# Return the gap between two boxes in um
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($ax0 - $bx1, $bx0 - $ax1))}]
    set dy [expr {max(0, max($ay0 - $by1, $by0 - $ay1))}]
    expr {sqrt(double($dx) * $dx + double($dy) * $dy) / $::dbu}
}

# Return how far a box reaches past another in um
proc overhang {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0, $bx0 - $ax0, $by0 - $ay0, $ax1 - $bx1, $ay1 - $by1) / double($::dbu)}
}

# Collect a wire's metal and cuts with their layers
proc wire_shapes {wire} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend found [list [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            continue
        }
        set via [$shape getTechVia]
        set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
            lappend found [list [[$box getTechLayer] getName] \
                [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                    [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]]
        }
    }
    return $found
}

# Index every other shape on Metal2 to Metal4 near the faults
set window 6000
set areas {}
foreach fault $faults {
    lassign $fault net layer width along x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    lappend areas [list [expr {$cx - $window}] [expr {$cy - $window}] [expr {$cx + $window}] [expr {$cy + $window}]]
}
proc in_areas {box} {
    foreach area $::areas {
        if {[gap $box $area] == 0} {
            return 1
        }
    }
    return 0
}
set obstacles {}
set stack_layers {Metal2 Via2 Metal3 Via3 Metal4}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach item [wire_shapes $wire] {
            lassign $item layer box
            if {$layer in $stack_layers && [in_areas $box]} {
                lappend obstacles [list [$net getName] $layer $box]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                foreach layer_box [$sbox getViaBoxes] {
                    set layer [[$layer_box getTechLayer] getName]
                    set via_box [list [$layer_box xMin] [$layer_box yMin] [$layer_box xMax] [$layer_box yMax]]
                    if {$layer in $stack_layers && [in_areas $via_box]} {
                        lappend obstacles [list "[$net getName] (supply)" $layer $via_box]
                    }
                }
            } elseif {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] in $stack_layers \
                    && [in_areas $box]} {
                lappend obstacles [list "[$net getName] (supply)" [[$sbox getTechLayer] getName] $box]
            }
        }
    }
}

# Describe each fault
set number 0
foreach fault $faults {
    lassign $fault net_name layer width along x y
    incr number
    set net [$block findNet $net_name]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]

    # Find the shape by its corner
    # The report gives the corner to 10 nm.
    set shape_box ""
    foreach item [wire_shapes [$net getWire]] {
        lassign $item item_layer box
        if {$item_layer eq $layer && abs([lindex $box 0] - $cx) <= 5 && abs([lindex $box 1] - $cy) <= 5} {
            set shape_box $box
            break
        }
    }
    if {$shape_box eq ""} {
        puts "trunk_shapes: FAIL, shape $number of $net_name not found on $layer at ($x $y)"
        exit 1
    }

    # Name the driver, the sinks and the nearest pin
    set driver ""
    set sinks {}
    set nearest ""
    set nearest_gap 1e9
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
        if {[$iterm isOutputSignal]} {
            set driver $name
        } else {
            lappend sinks $name
        }
        set pin_box [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] [[$iterm getBBox] xMax] [[$iterm getBBox] yMax]]
        set distance [gap $shape_box $pin_box]
        if {$distance < $nearest_gap} {
            set nearest_gap $distance
            set nearest [list $name $pin_box]
        }
    }
    lassign $nearest pin_name pin_box
    puts [format "trunk_shapes: %d %s %s %.2f um at %s" $number $net_name $layer $along [um $shape_box]]
    puts "  driver $driver"
    puts "  sinks [llength $sinks]: [join [lrange $sinks 0 3] {, }][expr {[llength $sinks] > 4 ? ", ..." : ""}]"
    puts [format "  nearest pin %s at %s, %.2f um away, reaches %.2f um past the pin" \
        $pin_name [um $pin_box] $nearest_gap [overhang $pin_box $shape_box]]

    # List what stands over the nearest pin on the stack's layers
    lassign $pin_box px0 py0 px1 py1
    set column [list [expr {$px0 - 200}] [expr {$py0 - 200}] [expr {$px1 + 200}] [expr {$py1 + 200}]]
    set over {}
    foreach obstacle $obstacles {
        lassign $obstacle other other_layer box
        if {$other ne $net_name && [gap $box $column] == 0} {
            lappend over "$other_layer $other [um $box]"
        }
    }
    foreach entry [lsort -unique $over] {
        puts "  over the pin: $entry"
    }
    if {[llength $over] == 0} {
        puts "  over the pin: nothing on Metal2 to Metal4"
    }
}
puts "trunk_shapes: [llength $faults] shapes described"
