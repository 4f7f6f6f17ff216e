# Worst paths by class

# Read both corners and the design
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SLC_ODB)
read_sdc $::env(SLC_SDC)

# Hold the test inputs low for the functional view
# The layout constraints leave them free, so that their paths show as well.
set view layout
if {[info exists ::env(SLC_FUNC)] && $::env(SLC_FUNC)} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set view functional
}
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics placement
if {[info exists ::env(SLC_PARASITICS)]} {
    set parasitics $::env(SLC_PARASITICS)
}
if {$parasitics eq "global_routing"} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
}
estimate_parasitics -$parasitics
if {[info exists ::env(SLC_PROPAGATED)] && $::env(SLC_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# Gather the worst path of every endpoint within the window
set window 1.0
if {[info exists ::env(SLC_WINDOW)]} {
    set window $::env(SLC_WINDOW)
}
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50000 \
    -endpoint_path_count 1 -slack_max $window]
puts "path_classes: [llength $paths] endpoints within $window ns, $view view, $parasitics parasitics"

# Name the cell master behind a pin, or "port"
proc pin_master {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]] && [string first / $name] < 0} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# Count the buffers along a path
# The placement's repairs have split every large fanout into a buffer tree,
# so a tree shows as a string of buffers rather than as one wide net.
proc path_buffers {path} {
    set buffers 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [pin_master $pin] eq "port"} {
            continue
        }
        if {[string match sg13g2_buf_* [pin_master $pin]]} {
            incr buffers
        }
    }
    return $buffers
}

# Classify each path
set classes {"scan_en and test_mode" "reset pins" "reset release" "SRAM reads" "SRAM inputs" \
    "partition boundary" "ports" "fanout trees" "data paths"}
foreach class $classes {
    set worst($class) ""
    set count($class) 0
    set failing($class) 0
}
set tree_buffers 3
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_master [pin_master $start]
    set end_master [pin_master $end]
    set slack [get_property $path slack]
    if {$start_master eq "port" && $start_name in {scan_en test_mode}} {
        set class "scan_en and test_mode"
    } elseif {$start_master eq "port" && [string match *rst_n $start_name]} {
        set class "reset pins"
    } elseif {[regexp {/(RESET_B|SET_B)$} $end_name]} {
        set class "reset release"
    } elseif {[string match RM_IHPSG13* $start_master]} {
        set class "SRAM reads"
    } elseif {[string match RM_IHPSG13* $end_master]} {
        set class "SRAM inputs"
    } elseif {$start_master eq "slc_part" || $end_master eq "slc_part"} {
        set class "partition boundary"
    } elseif {$start_master eq "port" || $end_master eq "port"} {
        set class "ports"
    } elseif {[path_buffers $path] >= $tree_buffers} {
        set class "fanout trees"
    } else {
        set class "data paths"
    }
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
    }
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack $start_name $end_name]
    }
}

# Report the worst of each class
foreach class $classes {
    if {$worst($class) eq ""} {
        puts [format "path_classes: %-22s none within the window" $class]
        continue
    }
    lassign $worst($class) slack start_name end_name
    puts [format "path_classes: %-22s worst %+.3f ns, %d endpoints in window, %d failing, %s -> %s" \
        $class $slack $count($class) $failing($class) $start_name $end_name]
}
