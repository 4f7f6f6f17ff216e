# Static nets and the buffers on them

# Read the stage database
set odb $::env(SLC_ODB)
if {![file readable $odb]} {
    error "static_nets: no database $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "static_nets: no design in $odb"
}
set stage [file rootname [file tail $odb]]
set row_registers [expr {[info exists ::env(SLC_ROW_REGISTERS)] ? $::env(SLC_ROW_REGISTERS) : ""}]
set row_loads 128

# Kinds of the buffers that stand on a net, by the names that the flow gives
set buffer_kinds {
    tree     {^tree_}
    rebuffer {^rebuffer[0-9]+$}
    fanout   {^(fanout|load_slew|max_cap)[0-9]+$}
    hold     {^hold[0-9]+$}
    port     {^(input|output)[0-9]+$}
}

proc buffer_kind {inst} {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach {kind pattern} $::buffer_kinds {
        if {[regexp $pattern [$inst getName]]} {
            return $kind
        }
    }
    return ""
}

proc is_register {inst} {
    regexp {^sg13g2_(s?df|dl[hl]|slgcp)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Collect a net's loads behind the flow's buffers, and the buffers by kind
proc walk {net} {
    set loads {}
    set buffers [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [buffer_kind $inst]
        set output [output_net $inst]
        if {$kind eq "" || $output eq "NULL"} {
            lappend loads $iterm
            continue
        }
        dict incr buffers $kind
        lassign [walk $output] more_loads more_buffers
        lappend loads {*}$more_loads
        dict for {more count} $more_buffers {
            dict incr buffers $more $count
        }
    }
    return [list $loads $buffers]
}

# Least buffers under the fanout limit, the driver taking the last eight
proc floor {loads} {
    set count 0
    while {$loads > 8} {
        set loads [expr {($loads + 7) / 8}]
        incr count $loads
    }
    return $count
}

proc report {tag net} {
    lassign [walk $net] loads buffers
    set fields {}
    set total 0
    foreach kind {tree rebuffer fanout hold port} {
        set count [expr {[dict exists $buffers $kind] ? [dict get $buffers $kind] : 0}]
        lappend fields "$kind=$count"
        incr total $count
    }
    puts [format "static_nets: %s %s net=%s loads=%d %s buffers=%d floor=%d" $::stage $tag [$net getName] \
        [llength $loads] [join $fields] $total [floor [llength $loads]]]
    return $loads
}

# Report the test ports
foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "static_nets: no port $port"
    }
    set port_loads($port) [report $port [$bterm getNet]]
}

# Report the resets behind the test-mode multiplexers
set index 0
foreach iterm $port_loads(test_mode) {
    set inst [$iterm getInst]
    if {[$inst isBlock] || [output_net $inst] eq "NULL"} {
        continue
    }
    report reset$index [output_net $inst]
    incr index
}

# Report the wide nets that feed only the named registers
if {$row_registers ne ""} {
    set index 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [buffer_kind [$driver getInst]] ne "" || [is_register [$driver getInst]]
            || [[$driver getInst] isBlock] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [lindex [walk $net] 0]
        if {[llength $loads] < $row_loads} {
            continue
        }
        set registers {}
        set nets {}
        foreach iterm $loads {
            lappend nets [output_net [$iterm getInst]]
        }
        for {set level 1} {$level < 4 && [llength $nets] > 0} {incr level} {
            set next {}
            foreach current [lsort -unique $nets] {
                if {$current eq "NULL"} {
                    continue
                }
                foreach load [lindex [walk $current] 0] {
                    set inst [$load getInst]
                    if {[is_register $inst] || [$inst isBlock]} {
                        lappend registers [$inst getName]
                    } else {
                        lappend next [output_net $inst]
                    }
                }
            }
            set nets $next
        }
        set outside [lsearch -all -inline -not -glob [lsort -unique $registers] $row_registers]
        if {[llength $registers] > 0 && [llength $outside] == 0} {
            report row$index $net
            incr index
        }
    }
}
