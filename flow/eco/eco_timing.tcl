# ECO timing at one corner and mode

# Read the corner's libraries and parasitics alone
set corner $::env(SLC_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SLC_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLC_MODE_SDC)
read_spef $::env(SLC_SPEF)
set_propagated_clock [all_clocks]
set mode $::env(SLC_MODE)

# Worst slack of the whole level
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco_timing: %s %s setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]

# Worst paths through the new cells
# The cells that the ECO added are listed in its report, one name a line.
set block [ord::get_db_block]
set names {}
if {[info exists ::env(SLC_PATCH_ADDED)]} {
    set names [split [string trim [read [open $::env(SLC_PATCH_ADDED)]]] \n]
}
set pins {}
foreach name $names {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
}
set pins [concat {*}$pins]
if {[llength $pins]} {
    set setup_paths [find_timing_paths -path_delay max -through $pins -group_path_count 1]
    set hold_paths [find_timing_paths -path_delay min -through $pins -group_path_count 1]
    foreach path $setup_paths {
        puts [format "eco_timing: %s %s new logic setup %.3f ns, %s to %s" $mode $corner [get_property $path slack] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    foreach path $hold_paths {
        puts [format "eco_timing: %s %s new logic hold %.3f ns, %s to %s" $mode $corner [get_property $path slack] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -through $pins -format full_clock_expanded -fields {slew cap fanout}
}
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
