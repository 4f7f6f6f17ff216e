# slc_top repair behind the clock tree

# Give the partitions' clock pins a branch of their own
# They join the clock pin's net again behind a buffer that stands just above
# the rise buffer, and the builder gives only that buffer's net a tree. The
# pins then come as early as their distance from the clock pin allows, and the
# registers' tree keeps its own latency.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_clk] getNet]
foreach name $::slc_partition_clock_pins {
    lassign [split $name /] inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $port_net
}
set rise_box [[$block findInst $::slc_clock_rise] getBBox]
set branch [insert_buffer -net [$port_net getName] -load_pins [get_pins $::slc_partition_clock_pins] \
    -buffer_cell $::env(SLC_CLOCK_ROOT_CELL) \
    -location [list [expr {double([$rise_box xMin]) / $dbu}] [expr {double([$rise_box yMax]) / $dbu}]] \
    -buffer_name clock_partitions -net_name clock_partitions]
set_dont_touch $branch
set branch_net [get_full_name [get_nets -of_objects [get_pins -of_objects $branch -filter "direction == output"]]]
[$block findNet $branch_net] setSigType CLOCK
clock_tree_synthesis -clk_nets $branch_net {*}$::env(SLC_PARTITION_CTS_ARGS)
puts "clock_repair: [llength $::slc_partition_clock_pins] partition clock pins on $branch_net"

# Read the constraints again with the tree built
# Port budgets then count from the mean clock arrival at the port registers,
# and the grade gives its trunk rule to the nets that drive clock buffers and
# gates.
set ::clock_tree_built 1
set ::grade_trunks 1
read_sdc $::env(SLC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SLC_ROOT)/flow/common/sram_hold.tcl

# Sharpen the SRAM clocks
source $::env(SLC_ROOT)/flow/common/sram_clock.tcl

# Split clock ports over the fanout limit
source $::env(SLC_ROOT)/flow/common/clock_port_fanout.tcl

# Spread the gated trees over their loads
source [file join [file dirname [info script]] gated_trees.tcl]
detailed_placement
estimate_parasitics -placement

# Protect the spare flops again, now on their leaf nets
source [file join $::env(SLC_ROOT) flow common spares.tcl]
spare_protect "behind the clock tree"

# Report the tree before repair
report_clock_latency -include_internal_latency
report_clock_skew
puts "clock_repair: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and load
repair_design

# Repair setup with the test ports held as in each mode
# Timed at the functional clock with the ports free, scan_en and test_mode
# paths missed setup by up to 1.1 ns. The shift mode's clocks stay at the
# functional period here, which only tightens its paths.
set ::slc_setup_margin $::env(SETUP_SLACK_MARGIN)
source $::env(SLC_ROOT)/flow/common/mode_setup.tcl

# Repair hold in every mode
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Pad the cells that drive and take the clock trunks
# The tree buffers of the top region's gated clocks land side by side in its
# few free rows, and the router then reached their pins on Metal2 and Metal3
# for up to 7 um, beyond pin access. Two sites on each side let a trunk drop
# to its pin from Metal4.
set trunk_cells {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "grade_trunk"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            lappend trunk_cells [$iterm getInst]
        }
    }
}
set trunk_cells [lsort -unique $trunk_cells]
set_placement_padding -instances $trunk_cells -left 2 -right 2
puts "clock_repair: [llength $trunk_cells] trunk cells padded by two sites"
detailed_placement
estimate_parasitics -placement

# Report after repair
puts "clock_repair: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
