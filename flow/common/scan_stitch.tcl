# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count $::env(SLC_SCAN_CHAINS)

# Place the cells once if this step left them unplaced
# The pins are fixed by the floorplan, so the flow skips its placement without
# them, and the chains need places to follow.
set placed 0
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}
if {$placed < [llength $scan_flops]} {
    puts "scan_stitch: first global placement"
    global_placement -density $::env(PLACE_DENSITY)
}

# Sort the flops into columns, one for each chain
proc center_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
proc center_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
proc by_x {a b} {
    expr {[center_x $a] - [center_x $b]}
}
set scan_flops [lsort -command by_x $scan_flops]
set total [llength $scan_flops]

# Walk each column down its west half and up its east half
# Strips of four rows are taken in turn, alternating in x, so that each link
# stays short.
set strip [expr {4 * 3.78 * $dbu}]
proc snake {flops strip downward} {
    set keyed {}
    foreach inst $flops {
        set band [expr {int([center_y $inst] / $strip)}]
        set x [center_x $inst]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$downward ? -$band : $band}] $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set column [lrange $scan_flops $first $last]
    set half [expr {[llength $column] / 2}]
    set west [snake [lrange $column 0 [expr {$half - 1}]] $strip 1]
    set east [snake [lrange $column $half end] $strip 0]
    lappend chains [concat $west $east]
}

# Pick a known, safe flop for each chain end
# A synchronizer first stage may go metastable in capture, so it never drives
# a scan output. A flop whose reset pin is tied comes out of reset unknown, so
# the end flop also has a reset, which keeps scan_out known after reset.
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
proc can_end {inst} {
    expr {![string match $::env(SLC_SYNC_FIRST_STAGE) [$inst getName]] && [has_reset $inst]}
}
proc enders {chain} {
    set found {}
    foreach inst $chain {
        if {[can_end $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# Few flops have a reset, and they may all lie outside a column. Such a chain
# takes the flop that can end it nearest to its last flop from a chain that
# holds two or more, and appends it.
proc box_distance {a b} {
    expr {abs([center_x $a] - [center_x $b]) + abs([center_y $a] - [center_y $b])}
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[llength [enders $chain]] > 0} {
        continue
    }
    set end [lindex $chain end]
    set best ""
    for {set donor 0} {$donor < [llength $chains]} {incr donor} {
        if {$donor == $index} {
            continue
        }
        set candidates [enders [lindex $chains $donor]]
        if {[llength $candidates] < 2} {
            continue
        }
        foreach inst $candidates {
            set distance [box_distance $inst $end]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_donor $donor
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "scan_stitch: chain $index has no flop with a reset that is not a synchronizer first stage"
    }
    set donor_chain [lindex $chains $best_donor]
    set at [lsearch -exact $donor_chain $best]
    lset chains $best_donor [lreplace $donor_chain $at $at]
    lset chains $index [linsert $chain end $best]
    puts "scan_stitch: chain $index ends on [$best getName] of chain $best_donor,\
        [format %.1f [expr {double($best_distance) / $dbu}]] um from its last flop"
}

set index 0
foreach chain $chains {
    set position [expr {[llength $chain] - 1}]
    while {$position >= 0} {
        set inst [lindex $chain $position]
        if {[can_end $inst]} {
            break
        }
        incr position -1
    }
    if {$position < 0} {
        error "scan_stitch: chain $index has no flop with a reset that is not a synchronizer first stage"
    }
    set tail [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lset chains $index [linsert $chain end $tail]
    incr index
}

# Remove a driver whose output no longer reaches anything
proc drop_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unloaded $input
    }
}

# Return the net on a pin, creating one if the pin is open
proc pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out and write its order
# The order file names each flop as the netlist does, without escapes, from
# scan_in to scan_out.
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
    }
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    drop_unloaded $old

    puts $order_file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach inst $chain {
        puts $order_file [string map {\\ {}} [$inst getName]]
    }
    puts "scan_stitch: chain $index has [llength $chain] flops"
    incr index
}
close $order_file
