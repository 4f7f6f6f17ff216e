# Reset release paths of the placed top

# Read both corners and the placed design as the placement report does
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SLC_ODB)
read_sdc $::env(SLC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst setup or recovery path from some pins at the slow corner
proc reset_paths {label from {to {}}} {
    if {[llength $from] == 0} {
        puts [format "reset_timing: %-34s none in this design" $label]
        return
    }
    set options [list -from $from -path_delay max -corner slow -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $to]} {
        lappend options -to $to
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
        error "reset_timing: no path $label"
    }
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    set worst [lindex $paths 0]
    puts [format "reset_timing: %-34s %5d endpoints, %4d failing, worst %7.3f ns at %s" $label \
        [llength $paths] $failing [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

proc registers {pattern} {
    get_cells -quiet $pattern -filter "ref_name =~ sg13g2_*df*"
}

proc outputs {pattern} {
    get_pins -quiet -of_objects [registers $pattern] -filter "direction == output"
}

# Release paths in func, from the synchronizer and from each stage
reset_paths "synchronizer" [outputs {u_core_reset.stage2*}]
reset_paths "release stages" [outputs {*released$_DFF*}]
foreach cell [registers {*released$_DFF*}] {
    reset_paths [lindex [split [get_full_name $cell] "$"] 0] [get_pins -of_objects $cell -filter "direction == output"]
}
reset_paths "partition reset register" [outputs {part_reset_q*}]

# Test-mode paths from the pins
set resets [get_pins -hierarchical */RESET_B]
reset_paths "core_rst_n to register resets" [get_ports core_rst_n] $resets
reset_paths "core_rst_n to partition resets" [get_ports core_rst_n] [get_pins u_part*/core_rst_n]
reset_paths "test_mode to register resets" [get_ports test_mode] $resets
