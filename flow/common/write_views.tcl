# Partition views

# Write the abstract alone when no corner is given
if {![info exists ::env(SLC_CORNER)]} {
    read_db $::env(SLC_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(SLC_LEF)

    # Cut the obstructions back to a rectilinear die
    # LEF gives a block a rectangle only, and the abstract blocks all of it.
    # Where the die is an L, each obstruction over the bounding box becomes the
    # die's outline, so that the notch stays free and the pins on its edges can
    # be reached from it.
    set block [ord::get_db_block]
    set die [$block getDieAreaPolygon]
    if {![$die isRect]} {
        set dbu [$block getDefUnits]
        set box [$block getDieArea]
        set outline [join [lmap point [$die getPoints] {
            lmap value $point {expr {double($value) / $dbu}}
        }]]
        set lef [open $::env(SLC_LEF)]
        set lines [split [read -nonewline $lef] \n]
        close $lef
        set cut 0
        set lines [lmap line $lines {
            if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]
                && abs($x1 * $dbu - [$box xMin]) < 1 && abs($y1 * $dbu - [$box yMin]) < 1
                && abs($x2 * $dbu - [$box xMax]) < 1 && abs($y2 * $dbu - [$box yMax]) < 1} {
                incr cut
                set line "${indent}POLYGON $outline ;"
            }
            set line
        }]
        set lef [open $::env(SLC_LEF) w]
        puts $lef [join $lines \n]
        close $lef
        puts "write_views: $cut obstructions cut to the die's outline"
    }
    puts "write_views: abstract $::env(SLC_LEF)"
} else {
    # Read only this corner's libraries and parasitics
    set corner $::env(SLC_CORNER)
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(SLC_ODB)
    read_sdc $::env(SLC_SDC)
    read_spef $::env(SLC_SPEF)
    set_propagated_clock [all_clocks]

    # Keep the source latency out of the model
    # The level above adds its own tree in front of the clock pin.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(SLC_LIB)
    puts "write_views: $corner timing view $::env(SLC_LIB)"
}
