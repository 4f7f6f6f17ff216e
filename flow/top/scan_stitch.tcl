# slc_top scan stitching

set block [ord::get_db_block]

# Spread the cells once if nothing placed them yet
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    puts "scan_stitch: first global placement of $unplaced cells"
    global_placement -density $::env(PLACE_DENSITY)
}

# Sort flops along serpentine bands of the given height
proc scan_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Return the net on a flop's Q, made if the flop only drives Q_N
proc scan_output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# Find the scan flops of each clock
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set domain {}
foreach clock {core_clk link_clk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set core_flops {}
set link_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan_stitch: $name has no clock"
    }
    if {[dict get $domain $name] eq "core_clk"} {
        lappend core_flops $inst
    } else {
        lappend link_flops $inst
    }
}
puts "scan_stitch: [llength $core_flops] core_clk flops, [llength $link_flops] link_clk flops"

# Split the core flops into chains 16 to 19 by x, west to east
# Chain 20 takes the link_clk flops, so that no chain mixes clocks.
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set per_chain [expr {int(ceil([llength $by_x] / 4.0))}]
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    set members [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    dict set chains [expr {16 + $chain}] [scan_order $members 40.0]
}
dict set chains 20 [scan_order $link_flops 40.0]

# Stitch each chain from its scan_in pin to its scan_out pin
# No chain may end on a synchronizer's first stage, which may go metastable in
# capture, nor on a flop whose reset pin is tied, which leaves scan_out unknown
# after reset. The last flop that is neither moves to the end. The order file
# names each flop as the netlist does, from scan_in to scan_out.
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
set sync_pattern $::env(SLC_SYNC_FIRST_STAGE)
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain members} $chains {
    if {[llength $members] == 0} {
        error "scan_stitch: chain $chain is empty"
    }
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set member [lindex $members $index]
        if {![string match $sync_pattern [$member getName]] && [has_reset $member]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain has no flop with a reset that is not a synchronizer first stage"
    }
    set members [linsert [lreplace $members $index $index] end $member]

    # Feed the first flop from the scan input
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $net
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [scan_output_net $inst]
    }

    # Drive the scan output from the last flop and drop its old driver
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old
        }
    }

    # Write the chain's order
    puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members {
        puts $order_file [string map {\\ {}} [$inst getName]]
    }

    # Report the chain's length along its flops
    set length 0
    set previous ""
    foreach inst $members {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    puts [format "scan_stitch: chain %d, %d flops, %.0f um from %s to %s" $chain [llength $members] \
        [ord::dbu_to_microns $length] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $order_file
