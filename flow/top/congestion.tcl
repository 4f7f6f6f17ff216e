# slc_top global route and spine congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] outline.tcl]
set reports $::env(SLC_REPORTS)
file mkdir $reports

# Route the placed design with the reserves of the route stage
# The router writes its congestion report only where it leaves overflow, so
# an old report goes first.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_reserves.tcl]
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -guide_file $reports/route.guide \
    -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/3_grt.odb

# Read the east-west guides that touch the spine
# A guide line holds a box and its layer, and a net's lines stand between
# parentheses after its name.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spine_y0 [expr {round($::outline(spine_y0) * $dbu)}]
set spine_y1 [expr {round($::outline(spine_y1) * $dbu)}]
set guide_file [open $reports/route.guide]
set boxes {}
set net ""
while {[gets $guide_file line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 5} {
        lassign $words x0 y0 x1 y1 layer
        if {$layer in {Metal3 Metal5} && $y1 >= $spine_y0 && $y0 <= $spine_y1} {
            lappend boxes [list $net $x0 $x1 $layer]
        }
    } elseif {[llength $words] == 1 && $line ni {( )}} {
        set net $line
    }
}
close $guide_file
puts "congestion: [llength $boxes] east-west guide boxes in the spine"

# Count the nets that cross the spine at each 100 um of its length
# Only Metal3 and Metal5 run east to west in the spine, so its capacity is
# their tracks over its height.
set tracks [expr {int(($::outline(spine_y1) - $::outline(spine_y0)) / 0.42) * 2}]
set step 100.0
set report [open $reports/spine_congestion.txt w]
puts $report [format "%8s %8s %8s %8s %8s" x_um metal3 metal5 tracks used_pct]
set worst 0.0
for {set x [expr {$step / 2}]} {$x < $::outline(width)} {set x [expr {$x + $step}]} {
    set cut [expr {round($x * $dbu)}]
    array unset crossing
    foreach box $boxes {
        lassign $box name x0 x1 layer
        if {$x0 > $cut || $x1 < $cut} {
            continue
        }
        set crossing($layer,$name) 1
    }
    set metal3 [llength [array names crossing Metal3,*]]
    set metal5 [llength [array names crossing Metal5,*]]
    set used [expr {100.0 * ($metal3 + $metal5) / $tracks}]
    set worst [expr {max($worst, $used)}]
    puts $report [format "%8.0f %8d %8d %8d %8.1f" $x $metal3 $metal5 $tracks $used]
}
close $report
puts [format "congestion: spine of %.0f um, %d east-west tracks, at most %.1f%% used" \
    [expr {$::outline(spine_y1) - $::outline(spine_y0)}] $tracks $worst]
puts "congestion: reports in $reports"
