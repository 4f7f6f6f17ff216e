# Trunk layers for laypnr

# Find the nets that carry the grade's trunk rule
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunks {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "grade_trunk"} {
        lappend trunks [sta::find_net [$net getName]]
    }
}

# Keep them on the clock layer range that the grade set
# set_net_routing lets a net leave its layers only on the way into a pin.
set bottom [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set top [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
set_net_routing -layers $bottom-$top $trunks
puts "trunk_layers: [llength $trunks] trunk nets held to $bottom-$top"
