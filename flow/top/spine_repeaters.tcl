# Planned repeaters on the spine's broadcast buses

source [file join [file dirname [info script]] outline.tcl]

set ::spine_block [ord::get_db_block]
set dbu [$::spine_block getDbUnitsPerMicron]
set ::spine_core [$::spine_block getCoreArea]
set pitch [expr {$::env(SLC_SPINE_PITCH) * $dbu}]
set wire_cap $::env(SLC_SPINE_WIRE_CAP)
set target_slew $::env(SLC_SPINE_SLEW)
set ::spine_trunk_y [expr {round(($::outline(spine_y0) + $::outline(spine_y1)) / 2.0 * $dbu)}]

# Read the buffer sizes with their largest load and longest stretch
set ::spine_sizes {}
foreach entry $::env(SLC_SPINE_BUFFERS) {
    lassign [split $entry :] name load reach
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spine_repeaters: no master $name"
    }
    lappend ::spine_sizes [list $master $load [expr {$reach * $dbu}]]
}
set masters [lmap size $::spine_sizes {lindex $size 0}]

proc spine_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    error "spine_repeaters: [$inst getName] has no signal $direction pin"
}

proc spine_pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::spine_caps($key)]} {
        set port [lindex [get_lib_pins -quiet */$key] 0]
        if {$port eq ""} {
            error "spine_repeaters: no library pin $key"
        }
        set ::spine_caps($key) [get_property $port capacitance]
    }
    return $::spine_caps($key)
}

proc spine_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc spine_bank {name} {
    set index 0
    foreach pattern $::env(SLC_BANK_PATTERNS) {
        if {[string match $pattern $name]} {
            return $index
        }
        incr index
    }
    return -1
}

# Find the broadcast nets by their loads in the banks
# A net is taken when its loads include a broadcast register or clock-gate
# enable in at least two banks. Its bank loads are grouped by bank and keyed
# by the bus bit that the bank register's name gives.
set nets [dict create]
set tags [dict create]
foreach inst [$::spine_block getInsts] {
    set name [$inst getName]
    set bank [spine_bank $name]
    if {$bank < 0} {
        continue
    }
    set matched 0
    foreach pattern $::env(SLC_SPINE_LOADS) {
        if {[string match $pattern $name]} {
            set matched 1
            break
        }
    }
    if {!$matched} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni $::env(SLC_SPINE_LOAD_PINS)} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        dict lappend nets [$net getName] [list $bank $iterm]
        if {[regexp {part_(bc_[a-z_]+)\\?\[([0-9]+)\\?\]} $name -> bus bit]} {
            dict set tags [$net getName] ${bus}_$bit
        } elseif {[regexp {part_(bc_[a-z_]+)} $name -> bus]} {
            dict set tags [$net getName] $bus
        }
    }
}

proc spine_size {load length} {
    foreach size $::spine_sizes {
        lassign $size master limit reach
        if {$load <= $limit && $length <= $reach} {
            return $master
        }
    }
    return [lindex $::spine_sizes end 0]
}

proc spine_place {master name x} {
    set inst [odb::dbInst_create $::spine_block $master $name]
    set x [expr {min(max($x - [$master getWidth] / 2, [$::spine_core xMin]), [$::spine_core xMax] - [$master getWidth])}]
    $inst setLocation $x [expr {$::spine_trunk_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Plan each net
# The trunk runs along the middle of the spine. A head repeater stands on it
# below the driver and drives both ways, and each side gets as many more
# repeaters as its length over the pitch needs, evenly spaced. Each bank's
# loads hang on the last repeater before the bank, seen from the head.
set repeaters {}
set planned 0
dict for {net_name loads} $nets {
    set banks [lsort -unique [lmap load $loads {lindex $load 0}]]
    if {[llength $banks] < 2} {
        continue
    }
    set root [$::spine_block findNet $net_name]
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} {
        puts "spine_repeaters: $net_name is driven by a port, left to the repair"
        continue
    }
    set tag [expr {[dict exists $tags $net_name] ? [dict get $tags $net_name] : "net$planned"}]
    lassign [spine_xy $driver] head_x
    set head_x [expr {min(max($head_x, [$::spine_core xMin]), [$::spine_core xMax])}]

    # Group the loads by bank, with the stubs from the trunk
    set groups {}
    foreach bank $banks {
        set pins {}
        set xs {}
        set stub 0
        foreach load $loads {
            if {[lindex $load 0] == $bank} {
                set iterm [lindex $load 1]
                lassign [spine_xy $iterm] x y
                lappend pins $iterm
                lappend xs $x
                set stub [expr {$stub + abs($y - $::spine_trunk_y)}]
            }
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        lappend groups [list $x [expr {$stub + $spread}] $pins]
    }

    # Make the head and move the bank loads onto its net
    set head [spine_place [lindex $masters end] spine_rep_${tag}_0 $head_x]
    set head_net [odb::dbNet_create $::spine_block spine_rep_${tag}_0_net]
    [spine_pin $head out] connect $head_net
    [spine_pin $head in] connect $root
    set stages [list [list $head 0 0]]
    set head_wire 0
    set head_longest 0

    # Cut each side into stretches of at most the pitch
    foreach side {west east} sign {-1 1} {
        set side_groups {}
        set length 0
        foreach group $groups {
            set distance [expr {$sign * ([lindex $group 0] - $head_x)}]
            if {$distance > 0 || ($distance == 0 && $side eq "east")} {
                lappend side_groups [list $distance {*}[lrange $group 1 end]]
                set length [expr {max($length, $distance)}]
            }
        }
        if {[llength $side_groups] == 0} {
            continue
        }
        set count [expr {max(1, int(ceil(double($length) / $pitch)))}]
        set step [expr {double($length) / $count}]
        set nets_of_side [list $head_net]
        set previous $head_net
        for {set index 1} {$index < $count} {incr index} {
            set name spine_rep_${tag}_[string index $side 0]$index
            set inst [spine_place [lindex $masters end] $name [expr {round($head_x + $sign * $index * $step)}]]
            set net [odb::dbNet_create $::spine_block ${name}_net]
            [spine_pin $inst in] connect $previous
            [spine_pin $inst out] connect $net
            lappend nets_of_side $net
            lappend stages [list $inst [expr {round($step)}] [expr {round($step)}]]
            set previous $net
        }
        set head_wire [expr {$head_wire + round($step)}]
        set head_longest [expr {max($head_longest, round($step))}]
        foreach group $side_groups {
            lassign $group distance stub pins
            set index [expr {$step > 0 ? min(int($distance / $step), $count - 1) : 0}]
            set net [lindex $nets_of_side $index]
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $net
            }
            if {$index == 0} {
                set head_wire [expr {$head_wire + $stub}]
            } else {
                lset stages end-[expr {$count - 1 - $index}] 1 \
                    [expr {[lindex $stages end-[expr {$count - 1 - $index}] 1] + $stub}]
            }
        }
    }
    lset stages 0 [list $head $head_wire $head_longest]

    # Size each repeater by its pins and estimated wire, outermost first
    foreach stage [lreverse $stages] {
        lassign $stage inst wire longest
        set cap [expr {$wire / double($dbu) * $wire_cap}]
        foreach iterm [[[spine_pin $inst out] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set cap [expr {$cap + [spine_pin_cap $iterm]}]
            }
        }
        $inst swapMaster [spine_size $cap $longest]
        lappend repeaters $inst
    }
    incr planned
}
puts "spine_repeaters: $planned nets planned with [llength $repeaters] repeaters"

# Upsize where the placed wires still give too much slew
estimate_parasitics -placement
for {set round 1} {$round <= [llength $::spine_sizes]} {incr round} {
    set resized 0
    foreach inst $repeaters {
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [[[spine_pin $inst out] getNet] getName]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set at [lsearch $masters [$inst getMaster]]
        if {$worst > $target_slew && $at < [llength $masters] - 1} {
            $inst swapMaster [lindex $masters [expr {$at + 1}]]
            incr resized
        }
    }
    puts "spine_repeaters: round $round, $resized repeaters upsized"
    if {$resized == 0} {
        break
    }
    estimate_parasitics -placement
}

# Keep the repairs off the repeaters
# The root nets stay free, so that the repairs can still size or buffer each
# driver's way to its head repeater.
foreach inst $repeaters {
    $inst setDoNotTouch 1
    [[spine_pin $inst out] getNet] setDoNotTouch 1
}

# Report the repeaters
set worst 0.0
set by_master [dict create]
foreach inst $repeaters {
    dict incr by_master [[$inst getMaster] getName]
    foreach pin [get_pins -of_objects [get_nets [[[spine_pin $inst out] getNet] getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
}
puts [format "spine_repeaters: %d repeaters (%s), worst slew %.3f ns" [llength $repeaters] \
    [join [lmap {master count} $by_master {string cat "$count $master"}] ", "] $worst]
