# Clock tree slew check

# Read one corner of the final layout with its extracted parasitics
set mode $::env(SLC_MODE)
set corner $::env(SLC_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(SLC_DEF)
read_spef $::env(SLC_SPEF)
puts "clock_slew: $::env(SLC_DEF), mode $mode from $::env(SLC_MODE_SDC), corner $corner"

# Read the mode's constraints as the sign-off run does, with the tree built
set ::clock_tree_built 1
source $::env(SLC_MODE_SDC)
set_propagated_clock [all_clocks]

# Limit
# The grade allows 0.6 ns on clock paths. A lower limit can be given to test
# the check.
set limit 0.6
if {[info exists ::env(SLC_CLOCK_SLEW_LIMIT)]} {
    set limit $::env(SLC_CLOCK_SLEW_LIMIT)
}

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

# Collect the tree's pins from each clock source
# Buffers, inverters, gates and muxes are passed through, input and output
# pins both. A register or macro clock pin ends a branch. Antenna diodes and
# other loads are not part of the tree.
set block [ord::get_db_block]
set tree_pins {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
}
if {[llength $pending] == 0} {
    puts "clock_slew: FAIL, no clock source in the layout"
    exit 1
}
array set seen {}
set sink_pins {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getId])]} {
        continue
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend tree_pins $pin_name
            continue
        }
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "other"} {
            continue
        }
        lappend tree_pins $pin_name
        if {$kind eq "sink"} {
            lappend sink_pins $pin_name
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Read the late slew at each pin, rising and falling
proc late_slew {pin_name} {
    set pin [get_pins $pin_name]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set over {}
set worst 0.0
set worst_pin ""
foreach pin_name $tree_pins {
    set slew [late_slew $pin_name]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
    }
    if {$slew > $limit} {
        lappend over [list $slew $pin_name]
    }
}
set worst_sink 0.0
foreach pin_name $sink_pins {
    set worst_sink [expr {max($worst_sink, [late_slew $pin_name])}]
}

# Report the worst pins and the verdict
puts [format "clock_slew: %d tree pins, %d of them register or macro clock pins, worst of these %.3f ns" \
    [llength $tree_pins] [llength $sink_pins] $worst_sink]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "clock_slew: over the limit: %s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "clock_slew: %s %s worst %.3f ns at %s, limit %.3f ns" $mode $corner $worst $worst_pin $limit]
if {[llength $over] > 0} {
    puts "clock_slew: FAIL, [llength $over] pins over the limit in $mode at $corner"
    exit 1
}
puts "clock_slew: PASS $mode $corner"
