# Partition views

# Write the abstract alone when no corner is given
if {![info exists ::env(SLC_CORNER)]} {
    read_db $::env(SLC_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(SLC_LEF)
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
    # The top adds its own tree in front of the clock pin.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name slc_part_$corner $::env(SLC_LIB)
    puts "write_views: $corner timing view $::env(SLC_LIB)"
}
