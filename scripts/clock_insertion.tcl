# Partition clock insertion

# Read one corner of a routed partition with its extracted parasitics
set corner $::env(SLC_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SLC_ODB)
read_spef $::env(SLC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "clock_insertion: [file tail $::env(SLC_ODB)], $corner corner, [file tail $::env(SLC_SPEF)]"

# Name the kind of a clock path cell
# The tree builder names its root clkbuf_0_core_clk.
proc stage_name {inst last} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clock_pin_buffer* $name]} {
        return "pin buffer"
    }
    if {$name eq "clkbuf_0_core_clk"} {
        return "root"
    }
    if {[string match *lgcp* $master]} {
        return "clock gate"
    }
    if {$last} {
        return "leaf"
    }
    return "tree"
}

# Tell whether a cell inverts the clock
proc inverting {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_inverter]}
}

# Return the clock path of a clock pin as a list of cells, port first
proc clock_path {iterm} {
    set cells {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set cells [linsert $cells 0 $inst]
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK GATE_CLK}} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            break
        }
    }
    return $cells
}

# Return the late and early arrival of one edge at a pin
proc arrivals {pin_name {edge rise}} {
    set pin [get_pins $pin_name]
    list [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]
}

# Give the count, mean, least and largest of a list
proc spread {values} {
    if {[llength $values] == 0} {
        return "0"
    }
    set sorted [lsort -real $values]
    format "%5d, mean %.3f, min %.3f, max %.3f" [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [lindex $sorted 0] [lindex $sorted end]
}

# Find the registers behind the data inputs and ahead of the po_ outputs
set scan_ports [get_ports {scan_in* scan_en test_mode core_rst_n}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $scan_ports} {
        lappend data_inputs $port
    }
}
proc register_names {pins} {
    set names {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            lappend names [get_full_name $cell]
        }
    }
    lsort -unique $names
}
set groups(input) [register_names [get_fanout -from $data_inputs -endpoints_only]]
set groups(output) [register_names [get_fanin -to [get_ports po_*] -startpoints_only]]
set groups(all) {}
set groups(sram) {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[[[$block findInst $name] getMaster] isBlock]} {
        lappend groups(sram) $name
    } else {
        lappend groups(all) $name
    }
}
puts "clock_insertion: [llength $data_inputs] data inputs reach [llength $groups(input)] registers,\
    [llength [get_ports po_*]] po_ outputs leave [llength $groups(output)] registers"

# Report each group's arrivals and the stages of its clock paths
foreach group {all input output sram} {
    set late {}
    set early {}
    set stage_depth {}
    array unset stage
    array unset stage_cells
    foreach name $groups($group) {
        set inst [$block findInst $name]
        set clock_iterm ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set clock_iterm $iterm
            }
        }
        if {$clock_iterm eq ""} {
            continue
        }
        set clock_pin "$name/[[$clock_iterm getMTerm] getName]"
        lassign [arrivals $clock_pin] at_late at_early
        lappend late $at_late
        lappend early $at_early

        # Add each stage's share of the delay
        # The edge at a stage's output is the one that becomes the sink's
        # rising edge behind the inverters further down.
        set path [clock_path $clock_iterm]
        set edges {}
        set edge rise
        foreach cell [lreverse $path] {
            set edges [linsert $edges 0 $edge]
            if {[inverting $cell]} {
                set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            }
        }
        set previous 0.0
        set depth 0
        foreach cell $path edge $edges {
            incr depth
            set output ""
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output "[$cell getName]/[[$iterm getMTerm] getName]"
                }
            }
            set at [lindex [arrivals $output $edge] 0]
            set key [format "%02d %s" $depth [stage_name $cell [expr {$depth == [llength $path]}]]]
            lappend stage($key) [expr {$at - $previous}]
            dict lappend stage_cells($key) [[$cell getMaster] getName] [$cell getName]
            set previous $at
        }
        lappend stage([format "%02d %s" [incr depth] "wire to the sink"]) [expr {$at_late - $previous}]
        lappend stage_depth $depth
    }
    puts "clock_insertion: $corner $group registers late  [spread $late] ns"
    puts "clock_insertion: $corner $group registers early [spread $early] ns"
    puts "clock_insertion: $corner $group stages to the sink [spread [lmap depth $stage_depth {expr {$depth - 1}}]]"
    foreach key [lsort [array names stage]] {
        set masters {}
        if {[info exists stage_cells($key)]} {
            foreach {master cells} $stage_cells($key) {
                lappend masters "[llength [lsort -unique $cells]] [string map {sg13g2_ {}} $master]"
            }
        }
        puts [format "clock_insertion: %s %-6s %-22s late delay %s ns   %s" $corner $group \
            [string range $key 0 1]:[string range $key 3 end] [spread $stage($key)] [join $masters {, }]]
    }
}

# Count the clock cells by master
set masters {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|clock_pin_buffer)} [$inst getName]]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
puts "clock_insertion: clock buffers [join [lmap {master count} $masters {format "%s %d" $master $count}] {, }]"
