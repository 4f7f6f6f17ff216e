# Split clock ports over the fanout limit

# Give each group of a clock port's loads a buffer of its own
# The tree builder may root a small clock's tree in a flat level of buffers
# straight on the port (link_clk got 11 at 130 MHz), which breaks the kit's
# fanout limit of 8 at the port.
set port_fanout_limit 8
set port_fanout_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set iterm
    }]
    if {[llength $loads] <= $port_fanout_limit} {
        continue
    }
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set groups [expr {([llength $loads] + $port_fanout_limit - 1) / $port_fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set pins [lmap iterm $members {
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        set buffer_name "[$bterm getName]_port_buffer_$group"
        insert_buffer -load_pins $pins -buffer_cell $::env(SLC_CLOCK_PORT_BUFFER) \
            -buffer_name $buffer_name -net_name "[$bterm getName]_port_net_$group"
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match ${buffer_name}* [$inst getName]]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        [$iterm getNet] setSigType CLOCK
                    }
                }
            }
        }
        incr port_fanout_count
    }
    puts "clock_port_fanout: [$bterm getName] split its [llength $loads] loads over $groups buffers"
}
puts "clock_port_fanout: $port_fanout_count buffers added"
detailed_placement
