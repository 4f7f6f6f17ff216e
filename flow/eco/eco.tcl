# Functional ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLC_PATCH_START)
read_sdc $::env(SLC_PATCH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(SLC_PATCH_EDITS)
set start_time [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start_time}] s"
}

# Take the fill cells out
remove_fillers

# Note every cell's place and size
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set start_count [dict size $places]
set start_net_names [dict create]
foreach net [$block getNets] {
    dict set start_net_names [$net getName] 1
}
puts "eco: $start_count cells at the start without fill"

global_route -start_incremental

# Connections
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
proc is_diode {inst} {
    string match sg13g2_antenna* [[$inst getMaster] getName]
}
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Add the new nets and cells
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is already in the database"
    }
    odb::dbNet_create $block $name
}
set new_cells {}
foreach entry [concat $eco_flops $eco_cells] {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: cannot add $name ($master_name)"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
set new_flops {}
foreach entry $eco_flops {
    lappend new_flops [$block findInst [lindex $entry 0]]
}

# Wire the cones and the changed registers' inputs
set old_inputs {}
set leaf_nets [dict create]
foreach entry $eco_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: $inst_name or $net_name is missing"
    }
    set iterm [$inst findITerm $pin]
    if {[dict exists $places $inst_name] && [$iterm getNet] ne "NULL"} {
        lappend old_inputs [[$iterm getNet] getName]
    }
    if {[dict exists $start_net_names $net_name]} {
        dict set leaf_nets $net_name 1
    }
    connect $iterm $net
}
global_connect
puts "eco: [llength $new_cells] cells and [llength $eco_nets] nets added, [llength $old_inputs] register inputs rewired"

# Sweep the gates that drive nothing
# Registers, macros and the clock tree stay. Diodes on a swept net go with it.
set swept {}
proc sweep {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [signal_loads $net]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [llength [$driver getITerms]] == 0
            || [$net getSigType] eq "CLOCK"} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} {
            lappend ::swept [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend ::swept [$driver getName]
    dict unset ::touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach name [lsort -unique $inputs] {
        set input [$::block findNet $name]
        if {$input ne "NULL"} {
            touch $input
            sweep $input
        }
    }
}
foreach name $old_inputs {
    sweep [$block findNet $name]
}
puts "eco: [llength $swept] cells swept"

# Tree leaves with room, nearest first
# A leaf is a net at the end of the tree above the given net, found through
# buffers and inverters, as many stages from the root and with the same
# polarity, that drives the same kind of pin and has fewer loads than the
# fanout limit.
proc tree_cell {inst} {
    regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]
}
proc inverts {inst} {
    regexp {^sg13g2_(inv|clkinv)_} [[$inst getMaster] getName]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc tree_root {net} {
    set parity 0
    set depth 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![tree_cell $driver]} {
            return [list $net $parity $depth]
        }
        set parity [expr {$parity ^ [inverts $driver]}]
        incr depth
        set net [[$driver findITerm A] getNet]
    }
}
proc tree_leaves {root parity depth pin} {
    set leaves {}
    set queue [list [list $root 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level stages
        set queue [lrange $queue 1 end]
        set loads [signal_loads $net]
        set sinks 0
        set branches 0
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                lappend queue [list [[$inst findITerm [expr {[inverts $inst] ? "Y" : "X"}]] getNet] \
                    [expr {$level ^ [inverts $inst]}] [expr {$stages + 1}]]
                incr branches
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                incr sinks
            }
        }
        if {$sinks > 0 && $branches == 0 && $level == $parity && ($depth < 0 || $stages == $depth)} {
            lappend leaves [list $net [expr {[llength $loads] + [llength [$net getBTerms]]}]]
        }
    }
    return $leaves
}
proc net_center {net} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [pin_point $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}
proc by_distance {x y leaves} {
    set keyed {}
    foreach leaf $leaves {
        lassign [net_center [lindex $leaf 0]] nx ny
        lappend keyed [list [expr {abs($nx - $x) + abs($ny - $y)}] {*}$leaf]
    }
    lsort -real -index 0 $keyed
}

# Hook a pin to the nearest leaf with room within reach, or else to a new
# leaf buffer beside it
# The new buffer copies the driver of the nearest full leaf and hangs on that
# leaf's parent net, which must have room, so that its arrival is that of the
# leaf it copies.
set leaf_buffers 0
proc hook {inst pin tree x y reach} {
    global block fanout_limit dbu leaf_buffers new_cells
    set leaves [by_distance $x $y [tree_leaves {*}$tree $pin]]
    foreach leaf $leaves {
        lassign $leaf distance net loads
        if {$distance > $reach * $dbu} {
            break
        }
        if {$loads < $fanout_limit} {
            connect [$inst findITerm $pin] $net
            puts [format "eco: %s/%s on %s, %d loads now, %.1f um from the leaf's centre" \
                [$inst getName] $pin [$net getName] [expr {$loads + 1}] [expr {$distance / $dbu}]]
            return $net
        }
    }
    foreach leaf $leaves {
        lassign $leaf distance net loads
        set driver [net_driver $net]
        set parent [[$driver findITerm A] getNet]
        if {[llength [signal_loads $parent]] + [llength [$parent getBTerms]] >= $fanout_limit} {
            continue
        }
        incr leaf_buffers
        set buffer [odb::dbInst_create $block [$driver getMaster] "eco_leaf_buffer_$leaf_buffers"]
        set output [odb::dbNet_create $block "eco_leaf_net_$leaf_buffers"]
        $output setSigType [$net getSigType]
        connect [$buffer findITerm A] $parent
        connect [$buffer findITerm [expr {[inverts $driver] ? "Y" : "X"}]] $output
        connect [$inst findITerm $pin] $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        puts [format "eco: %s/%s on %s, a new %s beside %s on %s, %.1f um from that leaf's centre" \
            [$inst getName] $pin [$output getName] [[$driver getMaster] getName] [$driver getName] \
            [$parent getName] [expr {$distance / $dbu}]]
        return $output
    }
    error "eco: no leaf or parent with room for [$inst getName]/$pin"
}

# Start each new cell at the mean of its neighbours
# Nets of more than 16 pins pull little and are left out. Cells whose
# neighbours are all new start at the mean of the anchored ones and settle
# over a few rounds.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set position [dict create]
set anchored {}
foreach inst $new_cells {
    set name [$inst getName]
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $places [[$other getInst] getName]]} {
                lappend points [pin_point $other]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    if {[llength $points]} {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        dict set position $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        lappend anchored $name
    }
}
set cx 0.0
set cy 0.0
foreach name $anchored {
    lassign [dict get $position $name] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
}
set cx [expr {$cx / max(1, [llength $anchored])}]
set cy [expr {$cy / max(1, [llength $anchored])}]
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        dict set position [$inst getName] [list $cx $cy]
    }
}
proc settle {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            settle_cell $inst
        }
    }
}
proc settle_cell {inst} {
    global places position
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other_name eq [$inst getName]} {
                continue
            }
            if {[dict exists $places $other_name]} {
                lappend points [pin_point $other]
            } elseif {[dict exists $position $other_name]} {
                lappend points [dict get $position $other_name]
            }
        }
    }
    if {[llength $points]} {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        dict set position [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
}
settle $new_cells 20

# Put each cell there, inside the core
set core [$block getCoreArea]
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        continue
    }
    lassign [dict get $position [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(int($x - $width / 2), [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(int($y - $height / 2), [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Clock each new flop from a leaf of its neighbours' depth
# Leaves of the same depth as the reference register's keep the flop's clock
# arrival that of its neighbours.
set fanout_limit $::env(SLC_PATCH_FANOUT_LIMIT)
set clock_pin $::env(SLC_PATCH_CLOCK_PIN)
set clock_reach $::env(SLC_PATCH_CLOCK_REACH)
set tree_reach $::env(SLC_PATCH_TREE_REACH)
foreach entry $eco_trees {
    lassign $entry inst_name pin reference reference_pin
    if {$pin ne $clock_pin} {
        continue
    }
    set inst [$block findInst $inst_name]
    set reference_net [[[$block findInst $reference] findITerm $reference_pin] getNet]
    hook $inst $pin [tree_root $reference_net] {*}[pin_point [$inst findITerm $pin]] $clock_reach
}

# Legalize the new cells alone
# Every other cell is locked, so that it keeps its place and its wires.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
proc lock_start {} {
    global block places locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
proc unlock_start {} {
    global locked
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
}
proc legalize {} {
    global block places
    lock_start
    detailed_placement
    unlock_start
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]
            && [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
            incr moved
            puts "eco: moved or resized $name"
        }
    }
    return $moved
}
set moved [legalize]
set displacement 0.0
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        continue
    }
    lassign [dict get $position [$inst getName]] x y
    set box [$inst getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    set displacement [expr {max($displacement, $d)}]
}
puts "eco: legalized [llength $new_cells] cells, $moved cells of the start moved, largest displacement\
    [format %.1f [expr {$displacement / $dbu}]] um ([elapsed])"

# Hook the new flops to the other trees
foreach entry $eco_trees {
    lassign $entry inst_name pin reference reference_pin
    if {$pin eq $clock_pin} {
        continue
    }
    set inst [$block findInst $inst_name]
    set reference_net [[[$block findInst $reference] findITerm $reference_pin] getNet]
    lassign [tree_root $reference_net] root parity
    hook $inst $pin [list $root $parity -1] {*}[pin_point [$inst findITerm $pin]] $tree_reach
}

# Insert the new flops into the scan chains
# Each goes behind the nearest flop of the shortest chain that passes within
# reach of the nearest one, which keeps the chains' lengths even. Its scan
# enable comes from a leaf of the scan_en tree and its scan input from the
# link it cuts.
proc read_chains {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read -nonewline $file] \n] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index in out count]} {
            lappend chains [list $index $in $out {}]
        } else {
            set last [lindex $chains end]
            lset last 3 [concat [lindex $last 3] [list $line]]
            lset chains end $last
        }
    }
    close $file
    return $chains
}
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}
set chains [read_chains $::env(SLC_PATCH_CHAINS)]
lassign [tree_root [[$block findBTerm scan_en] getNet]] scan_net scan_parity
set scan_root [list $scan_net $scan_parity -1]
set chain_reach $::env(SLC_PATCH_CHAIN_REACH)
proc find_flop {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    return $inst
}

# The clock port behind a register, through the tree and its clock gates
# A new flop joins only a chain of its own clock, which keeps the link_clk
# chain apart.
set clock_sources [dict create]
proc clock_source {inst} {
    set net [[$inst findITerm $::clock_pin] getNet]
    set seen {}
    while {![dict exists $::clock_sources [$net getName]]} {
        lappend seen [$net getName]
        set driver [net_driver $net]
        if {$driver eq ""} {
            set source [$net getName]
            break
        }
        set input [expr {[tree_cell $driver] ? "A" : "CLK"}]
        if {[$driver findITerm $input] eq "NULL"} {
            set source [$driver getName]
            break
        }
        set net [[$driver findITerm $input] getNet]
    }
    if {![info exists source]} {
        set source [dict get $::clock_sources [$net getName]]
    }
    foreach name $seen {
        dict set ::clock_sources $name $source
    }
    return $source
}

foreach inst $new_flops {
    lassign [pin_point [$inst findITerm $clock_pin]] x y
    set source [clock_source $inst]
    set nearest {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set members [lindex $chains $index 3]
        set best ""
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            set other [find_flop [lindex $members $position]]
            lassign [pin_point [$other findITerm $clock_pin]] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {($best eq "" || $distance < [lindex $best 2]) && [clock_source $other] eq $source} {
                set best [list $index $position $distance [llength $members]]
            }
        }
        if {$best ne ""} {
            lappend nearest $best
        }
    }
    if {![llength $nearest]} {
        error "eco: no chain of [$inst getName]'s clock $source"
    }
    set closest [lindex [lsort -real -index 2 $nearest] 0 2]
    set best ""
    foreach candidate [lsort -real -index 2 $nearest] {
        if {[lindex $candidate 2] <= $closest + $chain_reach * $dbu
            && ($best eq "" || [lindex $candidate 3] < [lindex $best 3])} {
            set best $candidate
        }
    }
    lassign $best index position distance
    set chain [lindex $chains $index]
    set members [lindex $chain 3]
    set next [find_flop [lindex $members [expr {$position + 1}]]]
    set link [[$next findITerm SCD] getNet]
    connect [$inst findITerm SCD] $link
    connect [$next findITerm SCD] [[$inst findITerm Q] getNet]
    hook $inst SCE $scan_root {*}[pin_point [$inst findITerm SCE]] $tree_reach
    set name [string map {\\ {}} [$inst getName]]
    lset chain 3 [linsert $members [expr {$position + 1}] $name]
    lset chains $index $chain
    puts [format "eco: %s in chain %d after %s, %.1f um away" $name [lindex $chain 0] \
        [lindex $members $position] [expr {$distance / $dbu}]]
}
set file [open $::env(SLC_PATCH_CHAINS_OUT) w]
foreach chain $chains {
    lassign $chain index in out members
    puts $file "chain $index $in $out [llength $members]"
    foreach name $members {
        puts $file $name
    }
}
close $file

# Protect the start for a repair
# Every cell and net of the start is marked dont_touch and its cells locked,
# so that only new cells are sized and only new nets buffered. The nets of
# the start that the cones now load stay free, since the new loads can take
# them over the fanout limit. The marks are taken off before the database is
# written.
proc protect_start {on} {
    global block places start_net_names leaf_nets
    foreach net [$block getNets] {
        if {[dict exists $start_net_names [$net getName]] && ![dict exists $leaf_nets [$net getName]]} {
            $net setDoNotTouch $on
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]]} {
            $inst setDoNotTouch $on
        }
    }
    if {$on} {
        lock_start
    } else {
        unlock_start
    }
}

# Note every cell's master, place and nets, to find what a repair changed
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $cells
}
proc touch_changed {before} {
    set after [snapshot]
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            foreach net [lindex $state 2] {
                touch [$::block findNet $net]
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $state 2] {
                touch [$::block findNet $net]
            }
        }
    }
}

# Slack of the whole level and of the paths through new cells
proc new_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::places [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    concat {*}$pins
}
proc new_slack {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -through [new_pins] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc report_slack {label} {
    functional 1
    set setup [sta::worst_slack -max]
    set new_setup [new_slack max]
    functional 0
    puts [format "eco: %s, setup %.3f ns, hold %.3f ns; new logic setup %.3f ns, hold %.3f ns (%s)" $label \
        $setup [sta::worst_slack -min] $new_setup [new_slack min] [elapsed]]
}

# Hold the test ports low for setup
# The layout's constraints leave them free, so that shift paths get their
# hold repair, and then time scan_en and test_mode paths at the functional
# clock, which neither mode has. Setup is judged and repaired in the
# functional mode where SLC_TEST_PORTS names the ports.
proc functional {on} {
    if {![info exists ::env(SLC_TEST_PORTS)]} {
        return
    }
    if {$on} {
        set_case_analysis 0 [get_ports $::env(SLC_TEST_PORTS)]
    } else {
        unset_case_analysis [get_ports $::env(SLC_TEST_PORTS)]
    }
}
proc repair_setup {margin} {
    functional 1
    repair_timing -setup -setup_margin $margin -skip_cell_moves
    functional 0
}

# Route the nets whose pins changed
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt] $route_args -verbose 1]
set rerouted [dict create]
proc route_changed {} {
    global block touched rerouted route_args
    dict for {name value} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to route ([elapsed])"
    set touched [dict create]
    global_route -end_incremental
    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }
    puts "eco: routed ([elapsed])"
}

# Extract the routes as sign-off does
# The nominal rules at 1.12 and 0.88 times their capacitance, with the LEF's
# cut resistances, as the release 1.1 repair after routing.
proc extract_corners {} {
    foreach entry $::env(SLC_ECO_RULES) {
        set corner [lindex [split $entry :] 0]
        set rules [join [lrange [split $entry :] 1 end] :]
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $::env(RESULTS_DIR)/eco_$corner.spef
        read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
    }
}

# Repair the new logic on placement estimates
# The copied cones come unsized from synthesis. Repairing them before the
# route, with a margin for the wires to come, leaves little for the repair
# after it.
estimate_parasitics -placement
report_slack "before repair on placement estimates"
set before [snapshot]
protect_start 1
set_opt_config -area_per_period $::env(SLC_PATCH_AREA_PER_PERIOD)
repair_design
repair_setup $::env(SLC_PATCH_SETUP_MARGIN)
protect_start 0
set moved [expr {$moved + [legalize]}]
touch_changed $before
report_slack "after repair on placement estimates"

# Route, and extract
route_changed
source $::env(SLC_ROOT)/flow/common/cut_resistance.tcl
extract_corners

# Drop the SRAM clock pins' extra hold uncertainty
# It covers the estimates' error before routing, which the extraction has not.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins -quiet -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "name == A_CLK"]
        if {[llength $pin]} {
            unset_clock_uncertainty -hold $pin
        }
    }
}
report_slack "routed"

# Repair the new logic on the routes where it misses a margin
# The hold margin goes into the clocks' hold uncertainty, as in the release
# 1.1 repair after routing.
set setup_margin $::env(SLC_ECO_SETUP_MARGIN)
set hold_margin $::env(SLC_ECO_HOLD_MARGIN)
functional 1
set new_setup [new_slack max]
functional 0
if {$new_setup < $setup_margin || [new_slack min] < $hold_margin} {
    global_route -start_incremental
    set before [snapshot]
    protect_start 1
    set_opt_config -area_per_period $::env(SLC_PATCH_AREA_PER_PERIOD)
    repair_design
    repair_setup $setup_margin
    set_clock_uncertainty -hold [expr {$::env(SLC_HOLD_UNCERTAINTY) + $hold_margin}] [all_clocks]
    repair_timing -hold -hold_margin -0.001 -skip_cell_moves
    set_clock_uncertainty -hold $::env(SLC_HOLD_UNCERTAINTY) [all_clocks]
    protect_start 0
    set moved [expr {$moved + [legalize]}]
    touch_changed $before
    route_changed
    extract_corners
    report_slack "after repair on the routes"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count the changes against the start
set added 0
set resized 0
set removed 0
set moved 0
set now [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        continue
    }
    dict set now $name 1
    if {![dict exists $places $name]} {
        incr added
    } elseif {[lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex [dict get $places $name] 0] ne [$inst getLocation]
              || [lindex [dict get $places $name] 2] ne [$inst getOrient]} {
        incr moved
        puts "eco: moved $name"
    }
}
dict for {name value} $places {
    if {![dict exists $now $name]} {
        incr removed
    }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved,\
    nets rerouted [dict size $rerouted]"
set swept_file [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $swept_file [join [lmap name $swept {string map {\\ {}} $name}] \n]
close $swept_file
set added_file [open $::env(REPORTS_DIR)/eco_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        puts $added_file [string map {\\ {}} [$inst getName]]
    }
}
close $added_file

write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote $::env(RESULTS_DIR)/5_route.odb ([elapsed])"
