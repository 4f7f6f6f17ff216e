# Long-life grade

# Derate cells for aging on top of OCV
# The late factor is 1.05 OCV times 1.04 end-of-life aging.
set_timing_derate -late -cell_delay 1.092
set_timing_derate -early -cell_delay 0.95

# Derate nets for OCV
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Limit transitions
set_max_transition 1.2 [current_design]
set_max_transition 0.6 -clock_path [all_clocks]

# Clock trunk rule
# The clock-tree stage sets grade_trunks before it sources this file. Timing
# sessions without a placed layout leave the rule out.
if {[info exists ::grade_trunks] && $::grade_trunks} {
    set grade_block ""
    if {[info commands ::ord::get_db_block] ne ""} {
        set grade_block [ord::get_db_block]
    }
    if {$grade_block eq "" || $grade_block eq "NULL" || [llength [$grade_block getRows]] == 0} {
        puts "grade: no layout loaded, clock trunk rule skipped"
    } else {
        # Create the double width and spacing rule once
        if {[$grade_block findNonDefaultRule grade_trunk] eq "NULL"} {
            create_ndr -name grade_trunk \
                -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
                -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
        }

        # Route trunks on Metal4 and Metal5
        # The router applies the clock range only to clock nets that reach no
        # register or macro clock pin, which are exactly the trunks.
        set_routing_layers -clock Metal4-Metal5

        # Assign the rule to nets that drive clock buffers or gates
        set grade_trunk_count 0
        foreach net [$grade_block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set drives_tree 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
                if {$cell eq ""} {
                    continue
                }
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                    || [string match *lgcp* [$master getName]]} {
                    set drives_tree 1
                    break
                }
            }
            if {$drives_tree} {
                assign_ndr -ndr grade_trunk -net [$net getName]
                incr grade_trunk_count
            }
        }
        puts "grade: clock trunk rule on $grade_trunk_count nets"
    }
}
