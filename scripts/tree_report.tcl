# Clock tree figures

# Read the slow corner, the database and the constraints with the tree built
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SLC_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "tree_report: [file tail $::env(SLC_ODB)], slow corner, placement estimates"

# Sort a master into clock gate, buffer or other
proc tree_kind {master} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
        return other
    }
    if {[get_property $cell is_clock_gate]} {
        return gate
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    return other
}

# Return the cells from a clock pin up to the clock port, nearest first
proc tree_path {iterm} {
    set cells {}
    while {[$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set iterm $candidate
            }
        }
        if {$iterm eq ""} {
            break
        }
    }
    return $cells
}

# Give the count, mean, least and largest of a list
proc spread {values} {
    set sorted [lsort -real $values]
    format "%d, mean %.3f, min %.3f, max %.3f" [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [lindex $sorted 0] [lindex $sorted end]
}

# Give the centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

foreach clock [lsort [lmap clock_object [all_clocks] {get_property $clock_object name}]] {
    # Sort the clock's sinks into registers, SRAMs and partitions
    foreach kind {register sram partition} {
        set arrivals($kind) {}
    }
    set stages {}
    set tree_cells {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [$inst getMaster]
        set kind register
        if {[$master isBlock]} {
            set kind [expr {[string match RM_IHPSG13* [$master getName]] ? "sram" : "partition"}]
        }
        lappend arrivals($kind) [get_property $pin arrival_max_rise]
        if {$kind ne "register"} {
            continue
        }

        # Count the buffers, inverters and gates up to the port
        set count 0
        foreach cell [tree_path [$inst findITerm [get_property $pin lib_pin_name]]] {
            if {[tree_kind [$cell getMaster]] ne "other"} {
                incr count
                lappend tree_cells [$cell getName]
            }
        }
        lappend stages $count
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set registers [llength $stages]
    if {$registers == 0} {
        continue
    }

    # Report arrivals and stages
    foreach {kind label} {register registers sram SRAMs partition "partition pins"} {
        if {[llength $arrivals($kind)] > 0} {
            puts "tree_report: $clock $label [spread $arrivals($kind)] ns"
        }
    }
    puts "tree_report: $clock stages to the registers [spread $stages]"
    puts "tree_report: $clock [llength [lsort -unique $tree_cells]] buffers, inverters and gates on the registers' paths"

    # Report the clock pin and the register centroid
    set centroid($clock) [list [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]]
    set pin_box [[$block findBTerm $clock] getBBox]
    set port_centre($clock) [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    puts [format "tree_report: %s pin at (%.1f, %.1f), register centroid at (%.1f, %.1f)" \
        $clock {*}$port_centre($clock) {*}$centroid($clock)]
}

# Report the buffers that the clock scripts place on core_clk
lassign $port_centre(core_clk) pin_x pin_y
lassign $centroid(core_clk) centroid_x centroid_y
foreach inst [$block getInsts] {
    if {![regexp {^clock_(rise|root|partitions)[0-9]+$} [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    puts [format "tree_report: %s at (%.1f, %.1f), %.0f um from the pin, %.0f um from the centroid, out at %.3f ns" \
        [$inst getName] $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}] \
        [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}] \
        [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
}
