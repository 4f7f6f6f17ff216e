# Partition steps behind the clock tree

# Put a buffer just inside the clock pin
# The tree builder roots the tree near the middle of the core, 400 um below
# the pin, so the top would drive that whole trunk. A bound on the distance
# between tree cells also buffers the way down, but it added 0.9 ns of
# latency.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pin_box [[$block findBTerm core_clk] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {double([[$block getCoreArea] yMax]) / $dbu - 2 * 3.78}]
set buffer [insert_buffer -net core_clk -buffer_cell $::env(SLC_CLOCK_PIN_BUFFER) -location [list $x $y] \
    -buffer_name clock_pin_buffer -net_name clock_pin_net]
foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
    }
}
detailed_placement
puts [format "post_cts: %s at (%.2f %.2f) behind the clock pin" [$buffer getName] $x $y]

# Sharpen the SRAM clocks
source $::env(SLC_ROOT)/flow/common/sram_clock.tcl

# Protect the spare flops again, now on their leaf nets
source $::env(SLC_ROOT)/flow/common/spares.tcl
spare_protect "behind the clock tree"

# Apply the grade and repair
source $::env(SLC_ROOT)/flow/common/cts_grade.tcl
