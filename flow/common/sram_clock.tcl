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

# Hang each SRAM's leaf buffer one level higher
# A 512x32 read leaves a few tens of picoseconds at 130 MHz, and where the
# tree builder put the macro's leaf as deep as its read registers, that margin
# moved by up to 0.15 ns from one placement to the next. One level up, the
# macro sees the clock a buffer stage before its read registers, which also
# eases hold at its inputs. The leaf stays on its place and size, so the clock
# pin keeps its sharp edge, and a parent net that would pass the fanout limit
# keeps it.
set sram_lift_count 0
set sram_lifted {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf_output [[[$inst findITerm A_CLK] getNet] getFirstOutput]
    if {$leaf_output eq "NULL"} {
        continue
    }
    set leaf [$leaf_output getInst]
    if {$leaf in $sram_lifted} {
        continue
    }
    set leaf_input [$leaf findITerm A]
    if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} {
        continue
    }
    set parent_output [[$leaf_input getNet] getFirstOutput]
    if {$parent_output eq "NULL" || ![string match sg13g2_buf_* [[[$parent_output getInst] getMaster] getName]]} {
        puts "sram_clock: [$leaf getName] stays, its parent is not a clock buffer"
        continue
    }
    set parent [$parent_output getInst]
    set siblings [llength [lsearch -all -inline [lmap iterm [[$leaf_input getNet] getITerms] {$iterm isInputSignal}] 1]]
    set grandparent_net [[$parent findITerm A] getNet]
    set loads [llength [lsearch -all -inline [lmap iterm [$grandparent_net getITerms] {$iterm isInputSignal}] 1]]
    if {$siblings < 2 || [$grandparent_net getBTerms] ne "" || $loads >= 8} {
        puts "sram_clock: [$leaf getName] stays behind [$parent getName] ($siblings loads beside it, $loads above)"
        continue
    }
    $leaf_input disconnect
    $leaf_input connect $grandparent_net
    incr sram_lift_count
    lappend sram_lifted $leaf
    puts "sram_clock: [$leaf getName] for [$inst getName] moved from [$parent getName] to [$grandparent_net getName]"
}
puts "sram_clock: $sram_lift_count SRAM leaf buffers one level higher"
