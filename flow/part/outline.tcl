# Partition outline

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Map each flop to the scan twin that will replace it
array set twin $::env(SLC_SCAN_TWINS)

# Sum cell and macro area with the scan twins in place
set cell_area 0.0
set macro_area 0.0
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists twin([$master getName])]} {
        set master [$db findMaster $twin([$master getName])]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_masters $master
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Measure the macro rows
# The 512x32 SRAMs stand in the north corners and the 64x64 SRAMs along the
# south edge, so the logic band lies between the two rows.
set north_height 0.0
set south_height 0.0
foreach master [lsort -unique $macro_masters] {
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[string match *512x32* [$master getName]]} {
        set north_height [expr {max($north_height, $height)}]
    } else {
        set south_height [expr {max($south_height, $height)}]
    }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Derive the core height from the utilization target
# The cell area counts what the tree and the repairs add by the final layout.
set site_width 0.48
set row_height 3.78
lassign $::env(SLC_CORE_MARGIN) margin_x margin_y
set core_width [expr {$::env(SLC_DIE_WIDTH) - 2 * $margin_x}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set cell_area [expr {$cell_area * (1.0 + $::env(SLC_BACKEND_GROWTH))}]
set needed [expr {($cell_area + $macro_area) / $::env(SLC_UTILIZATION) / $core_width}]
set least [expr {$north_height + $south_height + 2 * $halo_y + $::env(SLC_MIN_LOGIC_HEIGHT)}]
set core_height [expr {ceil(max($needed, $least) / $row_height) * $row_height}]

# Hold the outline where the top places the partitions
# The target alone grows the outline with every cell that the RTL adds, and
# the die area of the partition is a fixed goal.
if {[info exists ::env(SLC_DIE_HEIGHT)] && $::env(SLC_DIE_HEIGHT) ne ""} {
    set held [expr {$::env(SLC_DIE_HEIGHT) - 2 * $margin_y}]
    puts [format "outline: the utilization target asks for a core %.2f um high, held at %.2f um" \
        $core_height $held]
    if {$held < $least} {
        error "outline: a core $held um high leaves no logic band between the SRAM rows"
    }
    set core_height $held
}

# Hand the outline to the floorplan step
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.0f um2 with back-end growth, macros %.0f um2, core %.2f x %.2f um (%.1f%% utilized)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
