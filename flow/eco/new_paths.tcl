# Worst paths through the ECO's new logic

# Read both corners, the ECO'd database and the grade's functional mode
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SLC_ODB)
set ::clock_tree_built 1
source $::env(SLC_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SLC_SPEF_SLOW)
read_spef -corner fast $::env(SLC_SPEF_FAST)

# Report setup at the slow corner and hold at the fast one through each used spare
set spares {}
foreach line [split [read [open $::env(SLC_USED)]] \n] {
    if {[string match "spare_*" $line]} {
        lappend spares [lindex $line 0]
    }
}
foreach spare $spares {
    set pins [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
    foreach {kind corner} {max slow min fast} {
        set path [find_timing_paths -through $pins -path_delay $kind -corner $corner -group_path_count 1]
        if {![llength $path]} {
            puts "new_paths: $spare, no $kind path"
            continue
        }
        set path [lindex $path 0]
        puts [format "new_paths: %s %s at %s: slack %.3f ns, from %s to %s" $spare \
            [expr {$kind eq "max" ? "setup" : "hold"}] $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# The worst setup path through the new logic, in full
set all {}
foreach spare $spares {
    lappend all {*}[get_pins -of_objects [get_cells $spare] -filter "direction == output"]
}
report_checks -through $all -path_delay max -corner slow -format full -fields {fanout cap slew}
report_checks -through $all -path_delay min -corner fast -format full
