# Mode constraints with fixed port budgets

# Read the settings
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set source $::env(SDC_READ)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corners {slow typ fast}
array set kit_corner {
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Join names into a sentence
proc listing {names} {
    if {[llength $names] < 2} {
        return [join $names]
    }
    return "[join [lrange $names 0 end-1] {, }] and [lindex $names end]"
}

# Stop on the first fault
proc fail {message} {
    puts "mode_sdc: FAIL, $message"
    exit 1
}

# Return an input file that exists and holds something
proc input_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return [file normalize $path]
}

# Read every corner's Liberty, the partition's from its views
define_corners {*}$corners
foreach corner $corners {
    lassign $kit_corner($corner) cells memories
    read_liberty -corner $corner $platform/lib/sg13g2_$cells.lib
    foreach macro $macros {
        read_liberty -corner $corner $sram/lib/${macro}_$memories.lib
    }
    if {$level ne "slc_part"} {
        read_liberty -corner $corner [input_file $::env(SDC_PART_VIEWS)/slc_part_$corner.lib]
    }
}

# Read the final layout and each corner's parasitics
read_db [input_file $::env(SDC_LAYOUT)]
foreach corner $corners {
    read_spef -corner $corner [input_file $::env(SDC_FINAL)/${level}_$corner.spef]
}

# Count the unconstrained endpoints
# The report lists one endpoint a line below its count, and every line must
# be understood.
proc unconstrained {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set count 0
    set listed 0
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
            continue
        }
        if {[regexp {^\s+\S} $line]} {
            incr listed
        } elseif {[string trim $line] ne ""} {
            fail "cannot read the line '$line' of check_setup"
        }
    }
    if {$listed != $count} {
        fail "check_setup counts $count unconstrained endpoints and lists $listed"
    }
    return $count
}

# Make sure the count sees the endpoints before any constraint
set endpoints [unconstrained]
if {$endpoints == 0} {
    fail "check_setup finds no endpoint without constraints"
}
puts "mode_sdc: $level, $endpoints endpoints before the constraints"

# Read the project's constraints or a written file
# With SDC_READ=project the mode's constraints are sourced with the clock tree
# built, as every timing session of the final layout sources them. The layout
# flow's input hold margin is no part of the budget, so it is cleared.
if {$source eq "project"} {
    unset -nocomplain ::env(SLC_INPUT_HOLD_MARGIN)
    set project_sdc $::env(SDC_PROJECT)
    input_file $project_sdc
    set sourced {}
    proc note_source {command op} {
        lappend ::sourced [lindex $command end]
    }
    trace add execution source enter note_source
    set ::clock_tree_built 1
    source $project_sdc
    trace remove execution source enter note_source
    set_propagated_clock [all_clocks]
    set sourced [lrange $sourced 1 end]
    puts "mode_sdc: $level $mode read from $project_sdc, which sources [listing $sourced]"
} else {
    read_sdc [input_file $source]
    if {[info procs at_mean_arrival] ne "" || [info procs mean_clock_arrival] ne ""} {
        fail "$source loaded the port-budget helper"
    }
    puts "mode_sdc: $level $mode read from $source"
}

# Write the figures that the check compares
# Each corner gives its worst setup and hold slack and the worst check of
# every kind, path groups and electrical limits included. The count of
# unconstrained endpoints and the slack of every port over all corners follow,
# so that a changed port budget shows even off the worst path.
if {[info exists ::env(SDC_FIGURES)]} {
    set figures [open $::env(SDC_FIGURES) w]
    foreach corner $corners {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts $figures [format "%s setup %.6f hold %.6f" $corner $setup $hold]
        puts [format "mode_sdc: %s %s %s setup %+.3f ns, hold %+.3f ns" $level $mode $corner $setup $hold]
        with_output_to_variable checks [list report_check_types -corner $corner -digits 6 -no_line_splits]
        foreach line [split [string trim $checks] \n] {
            puts $figures "$corner check $line"
        }
    }
    set count [unconstrained]
    puts $figures "unconstrained $count"
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $ports]] {
        set port [dict get $ports $name]
        puts $figures [format "port %s setup %.6f hold %.6f" $name \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $figures
    puts "mode_sdc: $count unconstrained endpoints, [dict size $ports] ports in $::env(SDC_FIGURES)"
}

if {![info exists ::env(SDC_WRITE)]} {
    exit 0
}
if {$source ne "project"} {
    fail "only the project's constraints are written"
}

# Write what the project's constraints resolve to
set output $::env(SDC_WRITE)
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.raw
set raw [open [input_file $output.raw]]
set lines [split [read -nonewline $raw] \n]
close $raw
file delete $output.raw

# Drop the library from the port drivers
# The session names the first library that holds the driving cell, which a
# session of another corner lacks. Without it the cell is found at every
# corner, as the project's constraints find it.
set lines [lmap line $lines {
    if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line {} line
    }
    set line
}]
if {[lsearch -regexp $lines {^set_driving_cell .*-library }] >= 0} {
    fail "a port driver still names its library"
}

# Collect the reference pin of each clock's port delays
set references {}
foreach line $lines {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
        $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
if {[dict size $references] == 0} {
    fail "no port delay has a reference pin, so the clock tree was not seen"
}

# Write the file with its origin first
set sdc [open $output w]
puts $sdc "# $level $mode mode constraints"
puts $sdc "#"
puts $sdc "# Generated by scripts/mode_sdc.tcl from $project_sdc, which sources"
puts $sdc "# [listing $sourced]. It needs none of them. Do not edit."
puts $sdc "#"
puts $sdc "# Every port budget is resolved on the final layout with its slow, typ and fast"
puts $sdc "# parasitics. Port delays count from the clock arrival at the register nearest"
puts $sdc "# the mean arrival of its clock at all three corners:"
dict for {clock pins} $references {
    puts $sdc "#   $clock [join [dict keys $pins]]"
}
puts $sdc ""
puts $sdc [join $lines \n]
close $sdc
dict for {clock pins} $references {
    puts "mode_sdc: $clock port delays from [join [dict keys $pins]]"
}
puts "mode_sdc: wrote $output, [llength $lines] lines"
