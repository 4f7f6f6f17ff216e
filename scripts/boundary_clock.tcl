# Clock arrivals across the partition boundary

# Read one corner of both routed levels, flat, with their parasitics
set corner $::env(SLC_CORNER)
set parts {u_part0 u_part1 u_part2 u_part3}
foreach name {SLC_TOP_NETLIST SLC_PART_NETLIST SLC_TOP_SPEF SLC_PART_SPEF} {
    if {![file exists $::env($name)]} {
        puts "boundary_clock: FAIL, $name $::env($name) does not exist"
        exit 1
    }
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(SLC_PART_NETLIST)
read_verilog $::env(SLC_TOP_NETLIST)
if {![link_design -no_black_boxes -hier slc_top]} {
    puts "boundary_clock: FAIL, slc_top does not link"
    exit 1
}
read_spef $::env(SLC_TOP_SPEF)
foreach part $parts {
    read_spef -path $part $::env(SLC_PART_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC)
set_propagated_clock [all_clocks]
puts "boundary_clock: $corner corner, [file tail $::env(SLC_TOP_SPEF)] and [file tail $::env(SLC_PART_SPEF)]"

# Return the clock pins of the registers among some pins, top or partition
proc register_clocks {pins level} {
    set clocks {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set inside [regexp {^u_part[0-3]/} $name]
        if {($level eq "top") == $inside} {
            continue
        }
        if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            continue
        }
        set clock [get_pins -quiet $name/CLK]
        if {$clock ne ""} {
            lappend clocks [get_full_name $clock]
        }
    }
    lsort -unique $clocks
}

# Return the mean late and early rising arrival of some pins
proc mean_arrivals {pin_names} {
    set late 0.0
    set early 0.0
    foreach name $pin_names {
        set pin [get_pins $name]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $pin_names]
    if {$count == 0} {
        return {"" ""}
    }
    list [expr {$late / $count}] [expr {$early / $count}]
}

# Print one row of arrivals
proc row {label pin_names} {
    lassign [mean_arrivals $pin_names] late early
    puts [format "boundary_clock: %s %-34s %5d late %.3f early %.3f ns" $::corner $label \
        [llength $pin_names] $late $early]
    list $late $early
}

# Sort each partition's data pins and the registers on both sides
set groups {top_launch part_capture part_launch top_capture}
foreach group $groups {
    set all($group) {}
}
foreach part $parts {
    set inputs {}
    foreach pin [get_pins $part/* -filter "direction == input"] {
        if {![regexp {/(core_clk|scan_in.*|scan_en|test_mode|core_rst_n)$} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins $part/po_*]
    set clock_pin [get_pins $part/core_clk]
    puts [format "boundary_clock: %s %s/core_clk late %.3f early %.3f ns, %d data inputs, %d po_ outputs" \
        $corner $part [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] \
        [llength $inputs] [llength $outputs]]
    set found(top_launch) [register_clocks [get_fanin -to $inputs -startpoints_only] top]
    set found(part_capture) [register_clocks [get_fanout -from $inputs -endpoints_only] part]
    set found(part_launch) [register_clocks [get_fanin -to $outputs -startpoints_only] part]
    set found(top_capture) [register_clocks [get_fanout -from $outputs -endpoints_only] top]
    foreach group $groups {
        row "$part $group" $found($group)
        set all($group) [concat $all($group) $found($group)]
    }
}

# Report the skew between the levels in both directions
foreach group $groups {
    set mean($group) [row "all $group" $all($group)]
}
foreach {label capture launch} {"into the partitions" part_capture top_launch \
    "out of the partitions" top_capture part_launch} {
    lassign $mean($capture) capture_late capture_early
    lassign $mean($launch) launch_late launch_early
    puts [format "boundary_clock: %s skew %s, capture minus launch, late %+.3f early %+.3f ns" \
        $corner $label [expr {$capture_late - $launch_late}] [expr {$capture_early - $launch_early}]]
}
set top_registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![regexp {^u_part[0-3]/} [get_full_name $pin]]} {
        lappend top_registers [get_full_name $pin]
    }
}
row "all top register clock pins" $top_registers
