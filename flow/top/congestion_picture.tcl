# slc_top congestion picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SLC_DEF)
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mark each gcell that the global route overfilled
# The marks are TopMetal2 obstructions in this session only, which the viewer
# draws solid over everything below. The database on disk is not changed.
# A route without overflow leaves no report.
set mark_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set marked 0
if {[file exists $::env(SLC_CONGESTION)]} {
    set report [open $::env(SLC_CONGESTION)]
    while {[gets $report line] >= 0} {
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            odb::dbObstruction_create $block $mark_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
            incr marked
        }
    }
    close $report
}
puts "congestion_picture: $marked overfilled gcells marked"

# Draw the marks in the spine under the leg, without cells or supply grid
# The viewer leaves out shapes of a few pixels, so the picture keeps about
# one micron to the pixel.
set area [list 0 [expr {$::outline(spine_y0) - 60}] $::outline(notch_x) [expr {$::outline(spine_y1) + 60}]]
set hidden {Nets/Power Nets/Ground Layers/TopMetal1 Layers/Metal5 Layers/TopVia2 Layers/TopVia1
    Instances/StdCells/* Misc/Regions}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 3200 -area $area {*}$options $::env(SLC_IMAGE)
puts "congestion_picture: $::env(SLC_IMAGE)"
