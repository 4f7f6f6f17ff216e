# Sharpen the SRAM clocks

# Size up each SRAM's own leaf buffer
# The tree builder gives each macro a leaf of its own, sized for one load, so
# the clock pin sees a slow edge. The read delay grows with that slew, and a
# 512x32 read leaves about 0.2 ns at 130 MHz.
set sram_clock_cell $::env(SLC_SRAM_CLOCK_CELL)
set sram_clock_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm A_CLK] getNet]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$driver eq "" || $sinks != 1} {
        puts "sram_clock: [$inst getName] shares its leaf with [expr {$sinks - 1}] other sinks, left as built"
        continue
    }
    set master [[$driver getMaster] getName]
    if {$master ne $sram_clock_cell} {
        replace_cell [$driver getName] $sram_clock_cell
        incr sram_clock_count
        puts "sram_clock: [$driver getName] $master -> $sram_clock_cell for [$inst getName]"
    }
}
puts "sram_clock: $sram_clock_count SRAM leaf buffers sized up"
