# Partition floorplan and scan check

# Read the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SLC_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
puts "check_floorplan: $::env(SLC_DEF)"

# Count and print each check
set failures 0
proc check {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}
proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Targets
# Utilization counts cells and macros over the core, with a tolerance of three
# points for the buffers that placement adds or removes.
set utilization_target 54.0
set utilization_tolerance 3.0
set halo_least 20.0
set halo_most 40.0
set chain_count 4

# Check the flow's settings
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
check "halo setting" [expr {$halo_x >= $halo_least && $halo_x <= $halo_most
    && $halo_y >= $halo_least && $halo_y <= $halo_most}] \
    "MACRO_PLACE_HALO is $halo_x x $halo_y um, allowed $halo_least to $halo_most um"
check "top routing layer" [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), must be Metal5"
check "bottom routing layer" [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] \
    "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), must be Metal1 or Metal2"
check "chain setting" [expr {$::env(SLC_SCAN_CHAINS) == $chain_count}] \
    "SLC_SCAN_CHAINS is $::env(SLC_SCAN_CHAINS), must be $chain_count"

# Measure the outline and sort the instances
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check "utilization" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of a %.1f x %.1f um core, target %.0f%% +- %.0f" $utilization \
        [microns [$core dx]] [microns [$core dy]] $utilization_target $utilization_tolerance]

# Check the SRAMs: kind, corner, orientation and pin side
set sample_buffers 0
set coefficient_memories 0
set field_west [microns [$core xMin]]
set field_east [microns [$core xMax]]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set at_west [expr {[$box xMin] == [$core xMin]}]
    set at_east [expr {[$core xMax] - [$box xMax] <= 0.48 * $dbu}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set north_pins 0
    set south_pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {([$pin_box yMin] + [$pin_box yMax]) / 2 > $middle} {
            incr north_pins
        } else {
            incr south_pins
        }
    }
    if {[string match RM_IHPSG13_1P_512x32_* $master]} {
        incr sample_buffers
        check "macro $name" [expr {$orient eq "R0" && [$box yMax] == [$core yMax] && ($at_west || $at_east)
            && $north_pins == 0}] \
            "512x32 in orientation $orient, [expr {$at_west ? "west" : $at_east ? "east" : "inner"}] edge,\
            top [microns [$box yMax]] um, $south_pins pins south and $north_pins north; must be R0 in a north corner, pins south"
        if {$at_west} {
            set field_west [expr {max($field_west, [microns [$box xMax]] + $halo_x)}]
        } else {
            set field_east [expr {min($field_east, [microns [$box xMin]] - $halo_x)}]
        }
    } elseif {[string match RM_IHPSG13_1P_64x64_* $master]} {
        incr coefficient_memories
        check "macro $name" [expr {$orient eq "MX" && [$box yMin] == [$core yMin] && ($at_west || $at_east)
            && $south_pins == 0}] \
            "64x64 in orientation $orient, [expr {$at_west ? "west" : $at_east ? "east" : "inner"}] edge,\
            bottom [microns [$box yMin]] um, $north_pins pins north and $south_pins south; must be MX in a south corner, pins north"
    } else {
        check "macro $name" 0 "unexpected macro $master"
    }
}
check "macro count" [expr {$sample_buffers == 2 && $coefficient_memories == 2}] \
    "$sample_buffers 512x32 and $coefficient_memories 64x64 SRAMs, must be 2 and 2"

# Check that no cell enters a macro halo
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x * $dbu}]
    set right [expr {[$box xMax] + $halo_x * $dbu}]
    set bottom [expr {[$box yMin] - $halo_y * $dbu}]
    set top [expr {[$box yMax] + $halo_y * $dbu}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
check "keep-out" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside the $halo_x x $halo_y um halos[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# Check the pins: signals and clock on the north edge between the 512x32s,
# supplies on TopMetal1
set misplaced {}
set signal_pins 0
set clock_seen 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name has no pin"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend misplaced "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_pins
    if {$name eq "core_clk"} {
        set clock_seen 1
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {[$box yMax] != [$die yMax] || $x < $field_west || $x > $field_east || $layer ne $::env(SLC_PIN_LAYER)} {
                lappend misplaced [format "%s at (%.2f %.2f) on %s" $name $x [microns [$box yMin]] $layer]
            }
        }
    }
}
check "pin side" [expr {[llength $misplaced] == 0 && $clock_seen}] \
    [format "%d signal pins, clock %s, field %.1f to %.1f um on the north edge, %d misplaced%s" \
        $signal_pins [expr {$clock_seen ? "present" : "missing"}] $field_west $field_east \
        [llength $misplaced] [expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]]

# Check that no signal pin or wire lies above the top routing layer
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high
        }
    }
}
check "signal layers" [expr {$high == 0}] "$high signal wire shapes above $::env(MAX_ROUTING_LAYER)"

# Follow a scan net through buffers and inverters to the scan inputs and
# ports it reaches
# Repair may move a scan load behind an inverter pair, so each load comes with
# the number of inversions on its way.
proc scan_loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found [list $inst $inversions]
            continue
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set through $inversions
        } elseif {[string match sg13g2_inv_* $master]} {
            set through [expr {$inversions + 1}]
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet] $through]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list [$bterm getName] $inversions]
        }
    }
    return $found
}

# Trace every chain in the layout
# Spare flops (names from the prefix spare_) stand outside the chains by
# design, and the spare report fails any that a chain holds.
set scan_flops 0
set plain_flops {}
set spare_flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        if {[string match sg13g2_*df* [$master getName]]} {
            incr spare_flops
        }
        continue
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
check "scan flops" [expr {[llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] flops without scan, $spare_flops spare flops left out"
set traced {}
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set order {}
    set ending ""
    set inverted 0
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set loads [scan_loads [$port getNet]]
        while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0 0]]} {
            lassign [lindex $loads 0] flop inversions
            set inverted [expr {$inverted || $inversions % 2}]
            lappend order [string map {\\ {}} [$flop getName]]
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL" || [llength $order] > $scan_flops} {
                break
            }
            set loads [scan_loads [$q getNet]]
        }
        if {[llength $loads] == 1 && [string match scan_out* [lindex $loads 0 0]]} {
            lassign [lindex $loads 0] ending inversions
            set inverted [expr {$inverted || $inversions % 2}]
        }
    }
    set whole [expr {$ending eq "scan_out\[$index\]"}]
    check "chain $index" [expr {$whole && [llength $order] > 0 && !$inverted}] \
        "[llength $order] flops from scan_in\[$index\] to [expr {$ending eq "" ? "no scan output" : $ending}],\
        [expr {$inverted ? "inverted on some link" : "no link inverted"}]"
    set last [lindex $order end]
    check "chain $index end" [expr {![string match $::env(SLC_SYNC_FIRST_STAGE) $last]}] \
        "last flop $last, which must not be a synchronizer first stage"
    incr chained [llength $order]
    lappend traced $order
}
check "chain coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops lie on a chain"

# Compare the chains with the order file for the scan shift simulation
set order_file [open $::env(SLC_CHAINS)]
set listed {}
while {[gets $order_file line] >= 0} {
    if {[string match "chain *" $line]} {
        lappend listed {}
    } elseif {$line ne ""} {
        lset listed end [concat [lindex $listed end] [list $line]]
    }
}
close $order_file
check "chain file" [expr {$listed eq $traced}] \
    "[llength $listed] chains in $::env(SLC_CHAINS), [expr {$listed eq $traced ? "same order as the layout" : "order differs from the layout"}]"

# Report the result
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
