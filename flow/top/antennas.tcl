# slc_top antenna diodes at the partitions

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(SLC_ANTENNA_CELL)]
if {$diode_master eq "NULL"} {
    error "antennas: no cell $::env(SLC_ANTENNA_CELL)"
}
set halo [expr {[ord::microns_to_dbu 10.08] + [ord::microns_to_dbu 2.0]}]

# Add a diode on a net, placed near a point
# The legalizer below moves it to the nearest free site.
proc top_add_diode {net x y} {
    set block [ord::get_db_block]
    set name "part_antenna_[incr ::top_diode_count]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLC_ANTENNA_CELL)] $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLC_PARTITION)} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    error "antennas: no instance of $::env(SLC_PARTITION)"
}

# Put a diode outside the keep-out in front of every partition input
# The pin edge faces the spine, so the diode goes the same way from the
# partition's middle.
set ::top_diode_count 0
set input_diodes 0
set load_diodes 0
foreach part $partitions {
    set part_box [$part getBBox]
    set middle_y [expr {([$part_box yMin] + [$part_box yMax]) / 2}]
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] > $middle_y} {
            set pin_y [expr {[$part_box yMax] + $halo}]
        } else {
            set pin_y [expr {[$part_box yMin] - $halo - [$diode_master getHeight]}]
        }
        if {[$mterm getIoType] eq "INPUT"} {
            top_add_diode $net $pin_x $pin_y
            incr input_diodes
            continue
        }

        # Put a diode beside every gate that a partition output drives
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {$load_inst eq $part || ![$load isInputSignal]} {
                continue
            }
            lassign [$load_inst getLocation] x y
            top_add_diode $net [expr {$x + [[$load_inst getMaster] getWidth]}] $y
            incr load_diodes
        }
    }
}
puts "antennas: $input_diodes diodes at partition inputs, $load_diodes at gates driven by partitions"

# Join the diodes to the supply and legalize them
global_connect
detailed_placement
check_placement
