# Partition macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs by master, west to east in order of their instance paths
set sample_buffers {}
set coefficient_memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_512x32_* $master]} {
        lappend sample_buffers [list [$inst getName] $inst]
    } elseif {[string match RM_IHPSG13_1P_64x64_* $master]} {
        lappend coefficient_memories [list [$inst getName] $inst]
    }
}
set sample_buffers [lmap entry [lsort -index 0 $sample_buffers] {lindex $entry 1}]
set coefficient_memories [lmap entry [lsort -index 0 $coefficient_memories] {lindex $entry 1}]
if {[llength $sample_buffers] != 2 || [llength $coefficient_memories] != 2} {
    error "macros: expected two 512x32 and two 64x64 SRAMs, found [llength $sample_buffers] and [llength $coefficient_memories]"
}

# Place the 64x64 SRAMs in the south corners, mirrored so their pins face north
# The east one moves west to the next site, which keeps its pins on the tracks.
set first [lindex $coefficient_memories 0]
set width [expr {double([[$first getMaster] getWidth]) / $dbu}]
place_macro -macro_name [$first getName] -location [list $core_lx $core_ly] -orientation MX -exact
set second [lindex $coefficient_memories 1]
set east [expr {floor(($core_ux - $width) / 0.48) * 0.48}]
place_macro -macro_name [$second getName] -location [list $east $core_ly] -orientation MX -exact

# Place the 512x32 SRAMs unrotated in the north corners, pins facing south
set first [lindex $sample_buffers 0]
set width [expr {double([[$first getMaster] getWidth]) / $dbu}]
set height [expr {double([[$first getMaster] getHeight]) / $dbu}]
place_macro -macro_name [$first getName] -location [list $core_lx [expr {$core_uy - $height}]] \
    -orientation R0 -exact
set second [lindex $sample_buffers 1]
set east [expr {floor(($core_ux - $width) / 0.48) * 0.48}]
place_macro -macro_name [$second getName] -location [list $east [expr {$core_uy - $height}]] \
    -orientation R0 -exact

# Fix them for the rest of the flow
foreach inst [concat $sample_buffers $coefficient_memories] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %s %s at (%.2f %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
