# Hold cells by place

# Read the database
read_db $::env(SLC_ODB)
set block [ord::get_db_block]
set level $::env(SLC_LEVEL)
puts "hold_cells: $level, [file tail $::env(SLC_ODB)]"

# Tell whether a cell only passes its input on
proc passing {inst} {
    regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]
}

# Name a sink or a driver of the boundary kind
# Partition pins are the iterms of a block that is no SRAM, and ports are
# bterms.
proc place_of {iterm_or_bterm kind} {
    if {$kind eq "bterm"} {
        return "port [$iterm_or_bterm getName]"
    }
    set master [[$iterm_or_bterm getInst] getMaster]
    if {[$master isBlock]} {
        if {[string match RM_IHPSG13_* [$master getName]]} {
            return sram
        }
        return "partition [[$iterm_or_bterm getMTerm] getName]"
    }
    return cell
}

# Collect what a net reaches ahead of the cells that pass it on
proc reached {net} {
    set found {}
    set pending [list $net]
    array set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists seen([$net getId])]} {
            continue
        }
        set seen([$net getId]) 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [place_of $bterm bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[passing $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found [place_of $iterm iterm]
            }
        }
    }
    return $found
}

# Return what drives a net behind the cells that pass it on
proc driver_place {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [place_of $bterm bterm]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {![passing $inst]} {
            return [place_of $driver iterm]
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return none
        }
    }
}

# Sort the hold cells
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    incr total
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    set ahead [reached $output]
    set behind [driver_place $input]
    set place other
    if {$level eq "top"} {
        if {[lsearch -glob $ahead "partition *"] >= 0} {
            set place "into partition inputs"
        } elseif {[string match "partition po_*" $behind]} {
            set place "from partition po_ outputs"
        } elseif {[lsearch -exact $ahead sram] >= 0} {
            set place "into SRAM inputs"
        } elseif {[string match "partition *" $behind]} {
            set place "from other partition outputs"
        }
    } else {
        if {[string match "port *" $behind]} {
            set place "behind input ports"
        } elseif {[lsearch -glob $ahead "port po_*"] >= 0} {
            set place "ahead of po_ outputs"
        } elseif {[lsearch -glob $ahead "port *"] >= 0} {
            set place "ahead of other outputs"
        } elseif {[lsearch -exact $ahead sram] >= 0} {
            set place "into SRAM inputs"
        }
    }
    dict incr counts $place
}

# Report the counts
foreach place [lsort [dict keys $counts]] {
    puts [format "hold_cells: %s %-30s %5d" $level $place [dict get $counts $place]]
}
puts [format "hold_cells: %s %-30s %5d" $level total $total]
