# slc_top rows and keep-outs

source [file join [file dirname [info script]] outline.tcl]

# Cut the rows around every macro
# Ten microns keep cells off the partitions' pin fields and supply straps.
# Pieces under 20 um are dropped, which empties the plain channel between
# u_part0 and u_part1, because no power strap would reach their rails.
set part_halo $::outline(part_halo)
cut_rows -halo_width_x $part_halo -halo_width_y $part_halo -row_min_width 20

set block [ord::get_db_block]

# Drop the rows above u_part3
# Where the partition is shorter than the leg, the strip above it leads
# nowhere and would only collect stray cells.
set part3_top [expr {$::outline(part3_y) + $::outline(part_height)}]
set dbu [$block getDbUnitsPerMicron]
set strip_x1 [expr {round(($::outline(region_x0) + $part_halo) * $dbu)}]
set strip_y0 [expr {round($part3_top * $dbu)}]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $strip_x1 && [$box yMin] >= $strip_y0} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
puts "rows: $dropped rows dropped above u_part3"

# Widen the SRAMs' keep-out to twenty microns
set sram_halo $::outline(sram_halo)
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x0 [expr {max([ord::dbu_to_microns [$box xMin]] - $sram_halo, $::outline(region_x0))}]
        set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $sram_halo}]
        set x1 [expr {min([ord::dbu_to_microns [$box xMax]] + $sram_halo, $::outline(region_x1))}]
        set y1 [expr {min([ord::dbu_to_microns [$box yMax]] + $sram_halo, $::outline(region_y1))}]
        create_blockage -region [list $x0 $y0 $x1 $y1]
        puts "rows: keep-out around [$inst getName]"
    }
}

# Keep logic out of the spine between the western banks and the top region
# This stretch carries the buses of both u_part0 and u_part3 in full, and
# logic placed there took the tracks they need. The blockage is soft, so
# that repeaters may still stand there. A blockage with a density limit
# would also cost the global router capacity.
set west_end 0.0
foreach name {bank0 bank3} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "rows: no region $name"
    }
    foreach box [$region getBoundaries] {
        set west_end [expr {max($west_end, [ord::dbu_to_microns [$box xMax]])}]
    }
}
set stretch [list [expr {$west_end + $part_halo}] $::outline(spine_y0) $::outline(region_x0) $::outline(spine_y1)]
create_blockage -region $stretch -soft
puts "rows: soft blockage over the spine from x [format %.2f [lindex $stretch 0]] to\
    [format %.2f [lindex $stretch 2]]"

# Keep logic out of the output channel
# The channel's rows serve the clock's rise and the repeaters of the output
# bus. Logic that the placer pulled in from the spine took the channel's
# vertical tracks at its mouth.
set channel_x0 [expr {$::outline(part1_x) + $::outline(part_width)}]
set channel [list $channel_x0 $::outline(margin_y) [expr {$channel_x0 + $::outline(output_channel)}] \
    $::outline(spine_y0)]
create_blockage -region $channel -soft
puts "rows: soft blockage over the output channel from x [format %.2f [lindex $channel 0]] to\
    [format %.2f [lindex $channel 2]]"

# Report the rows that are left
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "rows: %d rows, %.0f um2" [llength [$block getRows]] $row_area]
