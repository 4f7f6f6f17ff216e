# slc_top clock root

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# Free the spare flops for the tree builder alone
# flow/top/clock_repair.tcl protects them again behind the tree.
source [file join $::env(SLC_ROOT) flow common spares_cts.tcl]

# Find the net of the core clock port
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "clock_root: core_clk has no net"
}

# Buffer the rise through the output channel
# core_clk enters at the channel's mouth on the south edge. A repeater half
# way up the channel and the root in the middle of the spine above it give
# the tree builder a fixed start where the spine's branches meet. They are
# dont_touch, so that the builder keeps them and times its tree from them.
set channel_x [expr {$::outline(part1_x) + $::outline(part_width) + $::outline(output_channel) / 2.0}]
set rise_y [expr {$::outline(spine_y0) / 2.0}]
set root_y [expr {($::outline(spine_y0) + $::outline(spine_y1)) / 2.0}]
set rise [insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $::env(SLC_CLOCK_ROOT_CELL) \
    -location [list $channel_x $rise_y] -buffer_name clock_rise -net_name clock_rise]
set rise_out [get_nets -of_objects [get_pins -of_objects $rise -filter "direction == output"]]
set root [insert_buffer -net [get_full_name $rise_out] -buffer_cell $::env(SLC_CLOCK_ROOT_CELL) \
    -location [list $channel_x $root_y] -buffer_name clock_root -net_name clock_root]
set_dont_touch [list $rise $root]
set ::slc_clock_rise [get_full_name $rise]

# Stand the repeater's input straight above the clock pin
# The trunk then leaves the pin at the grade's width. With the input 8.64 um
# to the side, the router ran that stretch along the die edge at the pin's
# width.
set dbu [$block getDefUnits]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set rise_inst [$block findInst [get_full_name $rise]]
set input_box [[$rise_inst findITerm A] getBBox]
set offset [expr {([$input_box xMin] + [$input_box xMax]) / 2 - [lindex [$rise_inst getLocation] 0]}]
set site [expr {round(0.48 * $dbu)}]
set rise_x [expr {(($pin_x - $offset) / $site) * $site}]
$rise_inst setLocation $rise_x [lindex [$rise_inst getLocation] 1]
$rise_inst setPlacementStatus PLACED

# Mark the trunk nets as clock nets, so that the grade's trunk rule finds them
foreach inst [list $rise $root] {
    foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setSigType CLOCK
        }
    }
}
puts [format "clock_root: %s at (%.1f, %.1f) and %s at (%.1f, %.1f)" [get_full_name $rise] \
    [expr {double($rise_x) / $dbu}] $rise_y \
    [get_full_name $root] $channel_x $root_y]

# Take the partitions' clock pins off the register tree
# The builder balances the registers against the insertion delay in the
# partitions' views, so on a shared tree the registers came no earlier than
# the pins plus that delay, and the pins came wherever the builder hung them.
# That made the registers 0.6 to 0.8 ns later than a tree of their own (run
# record Top clock tree). The clock repair gives the pins a branch of their
# own once the register tree stands.
set ::slc_partition_clock_pins {}
set root_output [[$block findInst [get_full_name $root]] findITerm X]
foreach iterm [[$root_output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(SLC_PARTITION_CELL)} {
        lappend ::slc_partition_clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
if {[llength $::slc_partition_clock_pins] == 0} {
    error "clock_root: no clock pin of $::env(SLC_PARTITION_CELL) on the tree"
}
foreach name $::slc_partition_clock_pins {
    lassign [split $name /] inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "clock_root: [llength $::slc_partition_clock_pins] partition clock pins wait for their own branch"
