# Placement of the gated clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::moved {}
array unset ::planned
array unset ::tree_group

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

# Return the buffers that an instance's output drives
proc tree_children {inst} {
    set children {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [tree_kind [[$load getInst] getMaster]] eq "buffer"} {
                lappend children [$load getInst]
            }
        }
    }
    return $children
}

# Return the centre of an instance, or of its planned place
proc centre {inst} {
    if {[info exists ::planned([$inst getId])]} {
        return $::planned([$inst getId])
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Plan a buffer at the mean of its loads, leaves first
proc plan_subtree {inst group} {
    foreach child [tree_children $inst] {
        plan_subtree $child $group
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [centre [$load getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count > 0} {
        set ::planned([$inst getId]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set ::tree_group([$inst getId]) $group
        lappend ::moved $inst
    }
}

# Move an instance so that its centre lands on a point
proc place_centre {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Collect the clock gates that have a tree below them
set gates {}
foreach inst [$block getInsts] {
    if {[tree_kind [$inst getMaster]] eq "gate" && [llength [tree_children $inst]] > 0} {
        lappend gates $inst
    }
}

# Place a gate, its root buffer and a lone first branch as one unit
# The two buffers go into the row below the gate, 6 um to either side, and
# the rest of the tree goes to its loads.
set ::row_height [expr {round(3.78 * $dbu)}]
proc place_unit {gate x y group} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_centre $gate $x $y
    set ::planned([$gate getId]) [list $x $y]
    set root [lindex [tree_children $gate] 0]
    set upper [list $root [expr {$x - 6.0 * $dbu}]]
    set below [tree_children $root]
    if {[llength $below] == 1} {
        set branch [lindex $below 0]
        lappend upper $branch [expr {$x + 6.0 * $dbu}]
        set below [tree_children $branch]
    }
    foreach child $below {
        plan_subtree $child $group
    }
    foreach {inst slot_x} $upper {
        set ::planned([$inst getId]) [list $slot_x [expr {$y - $::row_height}]]
        set ::tree_group([$inst getId]) $group
        lappend ::moved $inst
    }
}

# Line up the gates of the crowded regions along the region's top row
# A region's legaliser keeps the tree buffers out of it, so the builder's
# buffers for a region's gates pile up in the few rows along its edge, and
# their trunks then reach the pins on Metal2 and Metal3. Each gate instead
# gets a slot of its own on the top row, and the rest of its tree joins the
# region.
foreach region_name $::env(SLC_GATE_ROW_REGIONS) {
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} {
        error "gated_trees: no region $region_name"
    }
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach gate $gates {
        set group [$gate getGroup]
        if {$group ne "NULL" && [[$group getRegion] getName] eq $region_name} {
            lappend members [list [$gate getName] $gate]
        }
    }
    set members [lsort -dictionary -index 0 $members]
    set count [llength $members]
    if {$count == 0} {
        error "gated_trees: no clock gate with a tree in region $region_name"
    }
    set pitch [expr {double([$box xMax] - [$box xMin]) / $count}]
    set top_row [expr {[$box yMax] - $::row_height / 2}]
    set index 0
    foreach member $members {
        set gate [lindex $member 1]
        place_unit $gate [expr {[$box xMin] + ($index + 0.5) * $pitch}] $top_row [$gate getGroup]
        incr index
    }
    puts [format "gated_trees: %d gates of %s at a pitch of %.1f um" $count $region_name [expr {$pitch / $dbu}]]
}

# Plan the trees of the other gates in a region below their root buffers
# Trees outside the regions keep the builder's placement.
foreach gate $gates {
    if {[info exists ::planned([$gate getId])] || [$gate getGroup] eq "NULL"} {
        continue
    }
    foreach root [tree_children $gate] {
        foreach child [tree_children $root] {
            plan_subtree $child [$gate getGroup]
        }
    }
}

# Move the planned buffers into their gate's region
set joined 0
foreach inst [lsort -unique $::moved] {
    lassign $::planned([$inst getId]) x y
    place_centre $inst $x $y
    set group $::tree_group([$inst getId])
    if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
    }
}
puts "gated_trees: [llength [lsort -unique $::moved]] tree buffers of [llength $gates] gates moved to their loads,\
    $joined joined a region"
