# Setup and hold repair on the extracted routes

# Extract both corners
# The repairs before routing time hold on estimated wires, which read the
# clock early and hold better than sign-off. This repair times the routes
# themselves, with the nominal rules at 1.12 and 0.88 times their
# capacitance and the LEF's cut resistances, as sign-off extracts them, and
# needs only a small margin.
set block [ord::get_db_block]
source [file join $::env(SLC_ROOT) flow common cut_resistance.tcl]
foreach entry $::env(SLC_ECO_RULES) {
    set corner [lindex [split $entry :] 0]
    set rules [join [lrange [split $entry :] 1 end] :]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/route_eco_$corner.spef
}
foreach entry $::env(SLC_ECO_RULES) {
    set corner [lindex [split $entry :] 0]
    read_spef -corner $corner $::env(RESULTS_DIR)/route_eco_$corner.spef
}
# Drop the SRAM clock pins' extra hold uncertainty
# It covers the estimates' error before routing, which the extraction has not.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
        if {[llength $pin]} {
            unset_clock_uncertainty -hold $pin
        }
    }
}
puts "route_eco: before repair"
report_worst_slack -max
report_worst_slack -min

# Note every cell's place and size before the repair
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair with the hold margin as hold uncertainty, and legalize
# A margin at or above zero also pads the endpoints that just meet it, so the
# margin is added to the clocks' hold uncertainty and the repair aims just
# below zero.
global_route -start_incremental

# Repair slew and load where a level asks for it
# The setup repair on the global routes takes buffers out as well as putting
# them in, and no slew repair follows it there. In the top's first layout
# with spare cells that left one 2.2 mm net of the spine between two of its
# own inverters at 1.64 ns of slew at the slow corner, over the grade's
# 1.2 ns. A slew and load repair on the global routes behind the setup repair
# mended it but added 107 buffers on 105 nets that the estimates read over a
# limit, so the repair runs here instead, on the extracted routes.
if {[info exists ::env(SLC_ECO_REPAIR_DESIGN)] && $::env(SLC_ECO_REPAIR_DESIGN)} {
    repair_design
}

# Repair setup where a mode misses the margin
# The repair goes by its worst end, and the ports that SLC_ECO_SKIP_PORTS
# names (the top's scan outputs, timed in the functional mode) read worse on
# these parasitics than at sign-off and cannot be mended here. They are left
# out of this repair alone, so that it reaches the paths behind them.
set ::slc_setup_margin $::env(SLC_ECO_SETUP_MARGIN)
if {[info exists ::env(SLC_ECO_SKIP_PORTS)]} {
    set_false_path -to [get_ports $::env(SLC_ECO_SKIP_PORTS)]
}
source [file join $::env(SLC_ROOT) flow common mode_setup.tcl]

# Repair hold
set_clock_uncertainty -hold [expr {$::env(SLC_HOLD_UNCERTAINTY) + $::env(SLC_ECO_HOLD_MARGIN)}] [all_clocks]
repair_timing -hold -hold_margin -0.001
set_clock_uncertainty -hold $::env(SLC_HOLD_UNCERTAINTY) [all_clocks]

# Legalize the new and resized cells alone
# Cells that kept their place and size are locked, so that their wires, the
# clock trunks among them, stay as routed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new, moved or resized cell
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "route_eco: [expr {[llength [$block getInsts]] - [dict size $places]}] cells added,\
    [dict size $changed] nets routed again"

# Route the changed nets
if {[dict size $changed] > 0} {
    uplevel #0 {detailed_route {*}$all_args}
    if {[check_antennas]} {
        repair_antennas
        uplevel #0 {detailed_route {*}$all_args}
    }
}

# Time the routes again
foreach entry $::env(SLC_ECO_RULES) {
    set corner [lindex [split $entry :] 0]
    set rules [join [lrange [split $entry :] 1 end] :]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/route_eco_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/route_eco_$corner.spef
}
puts "route_eco: after repair"
report_worst_slack -max
report_worst_slack -min
