# slc_top pins

source [file join [file dirname [info script]] outline.tcl]

# Place a row of pins along one edge
# The row is centred on middle and alternates its layers. Each pin is snapped
# to its layer's tracks, and its shape stands just inside the die, or the
# given clearance further in.
proc top_pin_row {names edge fixed middle pitch layers {clearance 0.0}} {
    set count [llength $names]
    set start [expr {$middle - ($count - 1) * $pitch / 2.0}]
    set inset [dict get {south 0.6 north -0.6 west 0.6 east -0.6} $edge]
    set depth [expr {$fixed + $inset + ($inset > 0 ? $clearance : -$clearance)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$edge eq "south" || $edge eq "north"} {
            set along [expr {round(($start + $index * $pitch) / 0.48) * 0.48}]
            set location [list $along $depth]
            set size {0.24 1.2}
        } else {
            set along [expr {round(($start + $index * $pitch) / 0.42) * 0.42}]
            set location [list $depth $along]
            set size {1.2 0.24}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    return $count
}

# Expand a bus into its bit names, most significant first
proc top_bus {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Keep pins on the notch's edges off the notch
# The router counts the notch as an obstruction, so a pin that touches it is
# a short. One track of the pin layers keeps them clear.
set notch_clearance 0.42

# Beam stream on the notch's east-facing edge
# link_clk stands in the middle of the stream so that the link FIFO's write
# side is clocked from the centre of its pins.
set stream [concat in_valid in_ready [lrange [top_bus in_data 64] 0 31] \
    link_clk link_rst_n [lrange [top_bus in_data 64] 32 63]]
set stream_middle [expr {($::outline(notch_y) + $::outline(height)) / 2.0}]
set placed [top_pin_row $stream east $::outline(notch_x) $stream_middle 2.52 {Metal3 Metal5} $notch_clearance]
puts "pins: $placed stream pins on the notch edge at x $::outline(notch_x)"

# Output, core clock and core reset on the south edge at the output channel
set output [concat out_valid out_ready out_first out_gap out_excised \
    [lrange [top_bus out_data 64] 0 31] core_clk core_rst_n [lrange [top_bus out_data 64] 32 63]]
set channel_middle [expr {$::outline(part1_x) + $::outline(part_width) + $::outline(output_channel) / 2.0}]
set placed [top_pin_row $output south 0 $channel_middle 0.96 {Metal2 Metal4}]
puts "pins: $placed output pins on the south edge at x $channel_middle"

# Scan and test on the west edge, level with the spine
# The partitions' chains run along the spine, so their pins face it.
set scan [concat test_mode scan_en]
for {set chain 0} {$chain < 21} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set spine_middle [expr {($::outline(spine_y0) + $::outline(spine_y1)) / 2.0}]
set placed [top_pin_row $scan west 0 $spine_middle 4.2 {Metal3 Metal5}]
puts "pins: $placed scan pins on the west edge at y $spine_middle"

# Status on the notch's north-facing edge, beside the inner corner
# The decoder and scheduler that drive the status stand in the top region's
# south-east corner, and the south edge at the channel is kept for the output.
set status [concat stat_locked stat_frame stat_gap [top_bus stat_gap_count 16]]
set status_middle [expr {$::outline(notch_x) + 40.0}]
set placed [top_pin_row $status north $::outline(notch_y) $status_middle 1.92 {Metal2 Metal4} $notch_clearance]
puts "pins: $placed status pins on the notch edge at y $::outline(notch_y)"
