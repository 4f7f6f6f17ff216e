# Planned trees for static nets

set ::tree_block [ord::get_db_block]
set ::tree_dbu [$::tree_block getDbUnitsPerMicron]
set ::tree_fanout $::env(SLC_TREE_FANOUT)
set ::tree_wire_cap $::env(SLC_TREE_WIRE_CAP)
set ::tree_slew $::env(SLC_TREE_SLEW)

# Read the buffer sizes and their largest loads, smallest first
set ::tree_sizes {}
foreach entry $::env(SLC_TREE_BUFFERS) {
    lassign [split $entry :] name limit
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "static_trees: no master $name"
    }
    lappend ::tree_sizes [list $master $limit]
}

proc tree_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    error "static_trees: [$inst getName] has no signal $direction pin"
}

proc tree_pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::tree_caps($key)]} {
        set port [lindex [get_lib_pins -quiet */$key] 0]
        if {$port eq ""} {
            error "static_trees: no library pin $key"
        }
        set ::tree_caps($key) [get_property $port capacitance]
    }
    return $::tree_caps($key)
}

# Split sinks into close groups of at most the fanout
# Each cut runs across the longer side of the sinks' box and leaves whole
# groups on its first side, so that N sinks take ceil(N / fanout) groups.
proc tree_split {items} {
    set count [llength $items]
    if {$count <= $::tree_fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set groups [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
    set first [expr {$groups / 2 * $::tree_fanout}]
    return [concat [tree_split [lrange $sorted 0 [expr {$first - 1}]]] [tree_split [lrange $sorted $first end]]]
}

# Estimate a group's wire as a trunk along its longer side through the
# buffer, with a branch to each sink
proc tree_wire {group x y} {
    set xs [concat $x [lmap item $group {lindex $item 0}]]
    set ys [concat $y [lmap item $group {lindex $item 1}]]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [expr {max($width, $height)}]
    foreach item $group {
        if {$width >= $height} {
            set length [expr {$length + abs([lindex $item 1] - $y)}]
        } else {
            set length [expr {$length + abs([lindex $item 0] - $x)}]
        }
    }
    return [expr {double($length) / $::tree_dbu}]
}

proc tree_size {load} {
    foreach size $::tree_sizes {
        if {$load <= [lindex $size 1]} {
            return [lindex $size 0]
        }
    }
    return [lindex $::tree_sizes end 0]
}

# Build one tree, level by level from the sinks up to the root net's driver
proc tree_build {root tag} {
    set core [$::tree_block getCoreArea]
    set items {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend items [list $x $y [tree_pin_cap $iterm] $iterm]
    }
    set sinks [llength $items]
    set level 0
    set buffers {}
    while {[llength $items] > $::tree_fanout} {
        incr level
        set next {}
        set index 0
        foreach group [tree_split $items] {
            set x [expr {round(([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]) / double([llength $group]))}]
            set y [expr {round(([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / double([llength $group]))}]
            set load [expr {[tree_wire $group $x $y] * $::tree_wire_cap
                + [tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]}]
            set master [tree_size $load]

            # Place the buffer on the group's middle, inside the core
            set name tree_${tag}_${level}_$index
            set buffer [odb::dbInst_create $::tree_block $master $name]
            set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED

            # Move the group's pins onto the buffer's own net
            # The net takes a name of its own, since a Verilog module holds
            # instances and nets in one name space.
            set net [odb::dbNet_create $::tree_block ${name}_net]
            foreach item $group {
                set iterm [lindex $item 3]
                $iterm disconnect
                $iterm connect $net
            }
            [tree_pin $buffer out] connect $net
            set input [tree_pin $buffer in]
            $input connect $root
            lappend buffers $buffer
            lassign [$input getAvgXY] found x y
            lappend next [list $x $y [tree_pin_cap $input] $input]
            incr index
        }
        set items $next
    }
    puts [format "static_trees: %s, net %s, %d sinks, %d buffers in %d levels, %d on the root" \
        $tag [$root getName] $sinks [llength $buffers] $level [llength $items]]
    return $buffers
}

# Find a port's net behind its port buffer
proc tree_port_root {port} {
    set bterm [$::tree_block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "static_trees: no port $port"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            set net [[tree_pin $inst out] getNet]
        }
    }
    return $net
}

proc tree_is_register {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_sequential]}
}

# Collect the registers that a net's loads reach through at most the given
# gates
proc tree_registers {net depth} {
    set registers {}
    set nets [list $net]
    for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst isBlock]} {
                    lappend registers [$inst getName]
                } elseif {[tree_is_register $inst]} {
                    lappend registers [$inst getName]
                } else {
                    set output [tree_pin $inst out]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $registers]
}

proc tree_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Find the static nets
# The test ports' nets are static in every mode. The resets are the outputs
# of the cells that the test-mode port selects, which are the multiplexers
# behind the release stages and the partition reset.
set tree_roots {}
foreach port $::env(SLC_TREE_PORTS) {
    lappend tree_roots $port [tree_port_root $port]
}
set reset_index 0
foreach iterm [[tree_port_root $::env(SLC_TREE_SELECT)] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
        continue
    }
    set output [tree_pin [$iterm getInst] out]
    if {[$output getNet] ne "NULL"} {
        lappend tree_roots reset$reset_index [$output getNet]
        incr reset_index
    }
}

# Find the wide row enables
# A combinational net with at least SLC_TREE_ROW_LOADS loads whose loads
# feed, within a few gates, only registers that SLC_TREE_ROW_REGISTERS
# names, selects a whole row (the frame FIFO's read rows).
set row_index 0
if {[info exists ::env(SLC_TREE_ROW_REGISTERS)] && $::env(SLC_TREE_ROW_REGISTERS) ne ""} {
    foreach net [$::tree_block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
            || [tree_load_count $net] < $::env(SLC_TREE_ROW_LOADS)} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [tree_is_register [$driver getInst]] || [[$driver getInst] isBlock]} {
            continue
        }
        set registers [tree_registers $net 4]
        if {[llength $registers] == 0} {
            continue
        }
        set outside 0
        foreach name $registers {
            if {![string match $::env(SLC_TREE_ROW_REGISTERS) $name]} {
                incr outside
            }
        }
        if {$outside == 0} {
            lappend tree_roots row$row_index $net
            incr row_index
        }
    }
}

# Build a tree on every root with enough loads
set tree_insts {}
foreach {tag root} $tree_roots {
    if {[tree_load_count $root] >= $::env(SLC_TREE_MIN_LOADS)} {
        lappend tree_insts {*}[tree_build $root $tag]
    }
}

# Upsize where the placed wires still give too much slew
# The sizes above come from estimated wire lengths. The placement's own
# parasitics also count the wires' resistance, which the long upper levels
# feel most.
estimate_parasitics -placement
for {set round 1} {$round <= [llength $::tree_sizes]} {incr round} {
    set resized 0
    foreach inst $tree_insts {
        set net [[tree_pin $inst out] getNet]
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set masters [lmap size $::tree_sizes {lindex $size 0}]
        set at [lsearch $masters [$inst getMaster]]
        if {$worst > $::tree_slew && $at < [llength $masters] - 1} {
            $inst swapMaster [lindex $masters [expr {$at + 1}]]
            incr resized
        }
    }
    puts "static_trees: round $round, $resized buffers upsized"
    if {$resized == 0} {
        break
    }
    estimate_parasitics -placement
}

# Keep the repairs off the trees
# dont_touch stops every later repair from resizing, buffering or removing a
# tree buffer or rewiring its net. The root nets stay free, so that the
# repairs can still size or buffer the driver of each tree.
foreach inst $tree_insts {
    $inst setDoNotTouch 1
    [[tree_pin $inst out] getNet] setDoNotTouch 1
}

# Report the trees
set worst 0.0
set by_master [dict create]
foreach inst $tree_insts {
    dict incr by_master [[$inst getMaster] getName]
    foreach pin [get_pins -of_objects [get_nets [[[tree_pin $inst out] getNet] getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
}
puts [format "static_trees: %d buffers (%s), worst slew %.3f ns" [llength $tree_insts] \
    [join [lmap {master count} $by_master {string cat "$count $master"}] ", "] $worst]
