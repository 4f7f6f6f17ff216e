# Flat timing across the hierarchy

# Read a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

# Stop on a missing input
proc existing {path what} {
    if {![file exists $path]} {
        puts "flat: FAIL, $what $path does not exist"
        exit 1
    }
    return [file normalize $path]
}

# Return the parasitics file of a corner
# A folder holds one file per corner, named after the corner alone (slow.spef),
# with its voltage and temperature (slow_1p08V_125C.spef) or after the design
# (slc_part_slow.spef), and a single file serves both corners.
proc corner_spef {path corner what} {
    if {![file isdirectory $path]} {
        return [existing $path "$what parasitics"]
    }
    set found [glob -nocomplain -directory $path $corner.spef ${corner}_*.spef *_$corner.spef]
    if {[llength $found] != 1} {
        puts "flat: FAIL, [llength $found] $what parasitics files for the $corner corner in $path"
        exit 1
    }
    return [file normalize [lindex $found 0]]
}

# Return the endpoint slacks of a report_checks call, in ns
# Every line of the report must be understood, so a changed report format
# stops the run instead of passing it.
proc slacks {args} {
    with_output_to_variable text [list report_checks {*}$args -format end -no_line_splits -digits 4]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            lappend found $slack
        } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
            if {![info exists ::messages($line)]} {
                set ::messages($line) 1
                puts $line
            }
        } elseif {![regexp {^\s*$|^No paths found\.$|^(max|min)_delay/\S+ group |^\s+Required\s+Actual\s*$|^Endpoint\s+Delay\s+Delay\s+Slack\s*$|^-+$} $line]} {
            puts "flat: FAIL, cannot read the report line '$line' of report_checks $args"
            exit 1
        }
    }
    return $found
}

# Return the least of some slacks, or an empty string for none
proc minimum {values} {
    set least ""
    foreach value $values {
        if {$least eq "" || $value < $least} {
            set least $value
        }
    }
    return $least
}

# Format a slack for the tables
proc ns {slack} {
    if {$slack eq ""} {
        return "-"
    }
    return [format %.3f $slack]
}

# Inputs
foreach name {FLAT_TOP_NETLIST FLAT_PART_NETLIST} {
    if {[setting $name] eq ""} {
        puts "flat: FAIL, $name is not set"
        exit 1
    }
}
set top_name [setting FLAT_TOP slc_top]
set top_netlist [existing [setting FLAT_TOP_NETLIST] "top netlist"]
set part_netlist [existing [setting FLAT_PART_NETLIST] "partition netlist"]
set parts [setting FLAT_PARTS {u_part0 u_part1 u_part2 u_part3}]
set reports [file normalize [setting FLAT_REPORTS build/checks/flat]]
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_files {}
foreach sdc [setting FLAT_SDC {constraints/slc_top_func.sdc constraints/slc_top_shift.sdc}] {
    lappend sdc_files [existing [file join $root $sdc] "mode constraints"]
}

# Libraries of both corners
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries(slow) [setting FLAT_SLOW_LIBS [list \
    $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]]
set libraries(fast) [setting FLAT_FAST_LIBS [list \
    $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]]
set corners {slow fast}

# Parasitics of both levels, or none
# A run on placed netlists has no parasitics, and says so in every table.
# Given for one level only, the run stops, because half-annotated timing
# would pass on the wrong figures.
set top_spef [setting FLAT_TOP_SPEF]
set part_spef [setting FLAT_PART_SPEF]
if {($top_spef eq "") != ($part_spef eq "")} {
    puts "flat: FAIL, parasitics are given for one level only (FLAT_TOP_SPEF, FLAT_PART_SPEF)"
    exit 1
}
set parasitics [expr {$top_spef ne ""}]
foreach corner $corners {
    if {$parasitics} {
        set spef(top,$corner) [corner_spef $top_spef $corner top]
        set spef(part,$corner) [corner_spef $part_spef $corner partition]
    }
}

# Propagate the clocks of a routed layout
# Only a routed layout has parasitics, and its tree is built, so the default
# follows them. FLAT_CLOCK_TREE overrides it, for example on a netlist after
# the clock tree stage.
set clock_tree [setting FLAT_CLOCK_TREE $parasitics]
if {$parasitics} {
    set wires "with parasitics"
} else {
    set wires "WITHOUT PARASITICS (ideal wires)"
}
if {$clock_tree} {
    set clocks propagated
} else {
    set clocks ideal
}
puts "flat: $top_name from $top_netlist"
puts "flat: [llength $parts] partitions ([join $parts {, }]) from $part_netlist"
puts "flat: $wires, $clocks clocks"

# Read the libraries and both netlists
define_corners {*}$corners
foreach corner $corners {
    foreach library $libraries($corner) {
        read_liberty -corner $corner [existing $library "$corner library"]
    }
}
read_verilog $part_netlist
read_verilog $top_netlist
file mkdir $reports
cd $root

# Time each mode in a session of its own link
set failed 0
set rows {}
set boundary_rows {}
foreach sdc $sdc_files {
    set mode [regsub {^.*_([a-z]+)\.sdc$} [file tail $sdc] {\1}]
    puts "flat: mode $mode, linking $top_name"
    if {![link_design -no_black_boxes -hier $top_name]} {
        puts "flat: FAIL, $top_name does not link (a cell is missing from the libraries)"
        exit 1
    }
    foreach part $parts {
        if {[get_cells -quiet $part] eq ""} {
            puts "flat: FAIL, $top_name has no instance $part"
            exit 1
        }
    }

    # Annotate the top and every partition instance
    if {$parasitics} {
        foreach corner $corners {
            puts "flat: mode $mode, reading $corner parasitics"
            read_spef -corner $corner $spef(top,$corner)
            foreach part $parts {
                read_spef -corner $corner -path $part $spef(part,$corner)
            }
        }

        # Refuse drivers without parasitics
        # Tie cells and outputs that drive nothing carry no wire worth timing,
        # so only the other drivers count.
        with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
        set missing {}
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                if {[get_ports -quiet $name] eq ""} {
                    puts "flat: FAIL, cannot read the annotation report line '$name'"
                    exit 1
                }
                lappend missing $name
                continue
            }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match sg13g2_tie* $cell]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
                continue
            }
            lappend missing $name
        }
        if {[llength $missing]} {
            puts "flat: FAIL, [llength $missing] drivers have no parasitics, such as [lrange $missing 0 4]"
            exit 1
        }
    }

    # Read the mode's constraints
    # With the tree built, the port budgets of the constraints count from the
    # mean clock arrival at every register of the flat design, partitions
    # included.
    if {$clock_tree} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$clock_tree} {
        set_propagated_clock [all_clocks]
    }

    # Report setup and hold at both corners
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set label "$mode $corner $check"
            puts "flat: $label"
            set least [minimum [slacks -scenes $corner -path_delay $delay -group_path_count 1]]

            # Count the failing endpoints and their total
            set failing [slacks -scenes $corner -path_delay $delay -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]
            set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
            report_checks -scenes $corner -path_delay $delay -group_path_count 5 \
                -fields {slew cap fanout} -digits 3 > [file join $reports ${mode}_${corner}_${check}.rpt]

            # Time the paths into and out of each partition
            set boundary {}
            foreach part $parts {
                foreach direction {input output} {
                    set pins [get_pins -quiet $part/* -filter "direction == $direction"]
                    if {$pins eq ""} {
                        puts "flat: FAIL, $part has no $direction pins"
                        exit 1
                    }
                    lappend boundary [minimum [slacks -scenes $corner -path_delay $delay -through $pins]]
                }
            }
            set crossing [minimum [lsearch -all -inline -not -exact $boundary ""]]
            if {$least eq ""} {
                puts "flat: FAIL, $label has no timed paths"
                set failed 1
            } elseif {$least < 0} {
                set failed 1
            }
            lappend rows [list $mode $corner $check [ns $least] [format %.3f $total] [llength $failing] [ns $crossing]]
            lappend boundary_rows [concat [list $mode $corner $check] [lmap slack $boundary {ns $slack}]]
        }
    }
}

# Print the tables
set heading [format "%-6s %-5s %-6s %9s %12s %9s %9s" mode corner check worst total failing boundary]
set table [list "Flat timing of $top_name, $wires, $clocks clocks" "" $heading]
foreach row $rows {
    lappend table [format "%-6s %-5s %-6s %9s %12s %9s %9s" {*}$row]
}
lappend table "" "Worst slack through the partition pins (in, out)"
set heading [format "%-6s %-5s %-6s" mode corner check]
foreach part $parts {
    append heading [format " %17s" $part]
}
lappend table $heading
foreach row $boundary_rows {
    set line [format "%-6s %-5s %-6s" {*}[lrange $row 0 2]]
    foreach {in out} [lrange $row 3 end] {
        append line [format " %8s %8s" $in $out]
    }
    lappend table $line
}
set summary [open [file join $reports summary.txt] w]
puts $summary [join $table \n]
close $summary
puts [join $table \n]
puts "flat: reports in $reports"

# Pass only without negative slack
if {$failed} {
    puts "flat: FAIL, negative slack ($wires)"
    exit 1
}
puts "flat: PASS ($wires)"
exit 0
