# SRAM hold margin for the repairs

# Raise the hold uncertainty at every SRAM clock pin
# The written constraints carry it on to the global route's repair. Sign-off
# reads the project's own constraints and never sees it.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
        if {[llength $pin]} {
            lappend sram_clocks $pin
        }
    }
}
set_clock_uncertainty -hold $::env(SLC_SRAM_HOLD_UNCERTAINTY) $sram_clocks
puts "sram_hold: hold uncertainty $::env(SLC_SRAM_HOLD_UNCERTAINTY) ns at [llength $sram_clocks] SRAM clock pins"
