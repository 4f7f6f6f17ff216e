# Partition steps behind the clock tree

# Move the tree's root up to the clock pin
# The tree builder roots the tree near the middle of the core, about 400 um
# below the pin. A buffer of its own just inside the pin cost a stage of
# 0.16 ns at the slow corner, which made the partition's registers see the
# clock later than the top's registers that feed them and left the top to pad
# those paths for hold. The root drives the way down itself as a buf_16,
# because a buf_8 root reached 0.22 ns of slew. A bound on the distance
# between tree cells also buffers the way down, but it added 0.9 ns of latency.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_net [[$block findBTerm core_clk] getNet]
set roots {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend roots [$iterm getInst]
    }
}
if {[llength $roots] != 1} {
    error "post_cts: core_clk drives [llength $roots] cells, expected the tree's root alone"
}
set root [lindex $roots 0]
set pin_box [[$block findBTerm core_clk] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {double([[$block getCoreArea] yMax]) / $dbu - 2 * 3.78}]
replace_cell [$root getName] $::env(SLC_CLOCK_ROOT_CELL)
set width [[$root getMaster] getWidth]
$root setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu)}]
$root setPlacementStatus PLACED
detailed_placement
set box [$root getBBox]
puts [format "post_cts: %s %s at (%.2f %.2f) behind the clock pin" [$root getName] \
    [[$root getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# Sharpen the SRAM clocks
source $::env(SLC_ROOT)/flow/common/sram_clock.tcl

# Protect the spare flops again, now on their leaf nets
source $::env(SLC_ROOT)/flow/common/spares.tcl
spare_protect "behind the clock tree"

# Apply the grade and repair
source $::env(SLC_ROOT)/flow/common/cts_grade.tcl
