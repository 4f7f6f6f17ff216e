# Partition boundary paths

# Stop on a missing input
proc existing {path what} {
    if {![file exists $path]} {
        puts "boundary: FAIL, $what $path does not exist"
        exit 1
    }
    return $path
}

# Read both corners, the stage's database and the mode's constraints
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db [existing $::env(SLC_ODB) database]
set tree $::env(SLC_TREE)
set ::clock_tree_built $tree
read_sdc [existing $::env(SLC_SDC) constraints]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
    set_propagated_clock [all_clocks]
}
switch $::env(SLC_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    default {
        puts "boundary: FAIL, unknown parasitics $::env(SLC_PARASITICS)"
        exit 1
    }
}
set level $::env(SLC_LEVEL)
set period [get_property [get_clocks core_clk] period]
puts "boundary: $level, [file tail $::env(SLC_ODB)] with $::env(SLC_PARASITICS) parasitics,\
    [file tail $::env(SLC_SDC)], core_clk [format %.3f $period] ns"

# Return the worst slow-corner setup slack of each endpoint of a report_checks call
# Every line of the report must be understood, so a changed format stops the
# run instead of passing it.
proc endpoint_slacks {args} {
    with_output_to_variable text [list report_checks {*}$args -path_delay max -corner slow -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 3 -no_line_splits]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line \
            -> endpoint required arrival slack]} {
            lappend found [list $endpoint $required $arrival $slack]
        } elseif {![regexp {^\s*$|^No paths found\.$|^(max|min)_delay/\S+ group |^\s+Required\s+Actual\s*$|^Endpoint\s+Delay\s+Delay\s+Slack\s*$|^-+$|^\[(WARNING|INFO) } $line]} {
            puts "boundary: FAIL, cannot read the report line '$line'"
            exit 1
        }
    }
    return $found
}

# Return the least of some values, or an empty string for none
proc least {values} {
    set low ""
    foreach value $values {
        if {$low eq "" || $value < $low} {
            set low $value
        }
    }
    return $low
}

# Return the greatest of some values, or an empty string for none
proc most {values} {
    set high ""
    foreach value $values {
        if {$high eq "" || $value > $high} {
            set high $value
        }
    }
    return $high
}

# Print one table row
proc row {name count worst need} {
    puts [format "boundary: %-34s %5d %9s %9s" $name $count $worst $need]
}

# Format a figure, or a dash for none
proc ns {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f $value]
}

if {$level eq "part"} {
    # Sort the partition's ports into groups
    set scan_ports [get_ports {scan_in* scan_out* scan_en test_mode}]
    set reset [get_ports core_rst_n]
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {$port ni $scan_ports && $port ne $reset} {
            lappend data_inputs $port
        }
    }
    set data_outputs [get_ports {po_*}]
    set scan_outputs [get_ports {scan_out*}]

    # Measure the time each group takes inside
    # A port's slack is what its budget could grow by, so budget plus slack is
    # the largest budget that the partition meets on that port.
    with_output_to_variable text [list report_checks -from [lindex $data_inputs 0] -path_delay max \
        -corner slow -digits 3]
    if {![regexp {\n\s+(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] input external delay} $text -> budget]} {
        puts "boundary: FAIL, no input delay on [get_full_name [lindex $data_inputs 0]]"
        exit 1
    }
    puts [format "boundary: partition budget in the constraints %.3f ns" $budget]
    puts [format "boundary: %-34s %5s %9s %9s" group ports slack "largest"]
    foreach {name ports direction} [list \
        "data inputs to first register" $data_inputs from \
        "core_rst_n to the flops" $reset from \
        "last register to po_*" $data_outputs to \
        "last register to scan_out" $scan_outputs to] {
        set slacks [lmap entry [endpoint_slacks -$direction $ports] {lindex $entry 3}]
        set worst [least $slacks]
        set largest [expr {$worst eq "" ? "" : $budget + $worst}]
        row $name [llength $ports] [ns $worst] [ns $largest]
    }
    puts "boundary: PASS part"
    exit 0
}

# Measure the top's side of each partition pin
# Inputs: the arrival at the pin from the launch edge, with ideal clocks the
# time that the top takes outside. Outputs: the time from the pin to the
# capturing register, setup included, read from the worst path through it.
proc outside_output {pin} {
    with_output_to_variable text [list report_checks -through $pin -path_delay max -corner slow -digits 3 \
        -no_line_splits]
    set name [get_full_name $pin]
    set at_pin ""
    set arrival ""
    set setup ""
    foreach line [split $text \n] {
        if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+) } $line -> delay time point] && $point eq $name} {
            set at_pin $time
        } elseif {$arrival eq "" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            set arrival $time
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> delay time]} {
            set setup [expr {-$delay}]
        }
    }
    if {$at_pin eq "" || $arrival eq "" || $setup eq ""} {
        return ""
    }
    return [expr {$arrival - $at_pin + $setup}]
}

puts [format "boundary: %-34s %5s %9s %9s" "partition pins" pins worst "outside"]
foreach part $::env(SLC_PARTS) {
    set inputs [get_pins $part/* -filter "direction == input"]
    set outputs [get_pins $part/* -filter "direction == output"]
    set data_inputs {}
    foreach pin $inputs {
        if {![regexp {/(core_clk|scan_in.*|scan_en|test_mode|core_rst_n)$} [get_full_name $pin]]} {
            lappend data_inputs $pin
        }
    }
    set entries [endpoint_slacks -to $data_inputs]
    row "$part data inputs" [llength $data_inputs] [ns [least [lmap entry $entries {lindex $entry 3}]]] \
        [ns [most [lmap entry $entries {lindex $entry 2}]]]
    set entries [endpoint_slacks -to [get_pins $part/core_rst_n]]
    row "$part core_rst_n" 1 [ns [least [lmap entry $entries {lindex $entry 3}]]] \
        [ns [most [lmap entry $entries {lindex $entry 2}]]]
    set needs {}
    set data_outputs 0
    foreach pin $outputs {
        if {[regexp {/scan_out} [get_full_name $pin]]} {
            continue
        }
        incr data_outputs
        set need [outside_output $pin]
        if {$need ne ""} {
            lappend needs $need
        }
    }
    row "$part data outputs" $data_outputs - [ns [most $needs]]
}
puts "boundary: PASS top"
exit 0
