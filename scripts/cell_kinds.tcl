# Placed cells by kind

# Read the stage database
set odb $::env(SLC_ODB)
if {![file readable $odb]} {
    error "cell_kinds: no database $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "cell_kinds: no design in $odb"
}
set stage [file rootname [file tail $odb]]

# Kinds by the names that the repairs and the clock scripts give
set name_kinds {
    rebuffer {^rebuffer[0-9]+$}
    remap    {^remap[0-9]+$}
    hold     {^hold[0-9]+$}
    fanout   {^(fanout|load_slew|max_cap)[0-9]+$}
    tree     {^(tree|spine_rep)_}
    port     {^(input|output)[0-9]+$}
    clock    {^(clkbuf_.*|clock_(pin_buffer|rise|root|partitions)[0-9]+)$}
}
set kinds {rebuffer remap hold fanout tree port clock diode tie register logic other}
foreach kind $kinds {
    set count($kind) 0
}

# Count every instance but fill cells and macros
# Diodes and tie cells go by master, since the scripts and the tie repair
# name them after the pin or the load they serve. Synthesis names its cells
# _N_ and keeps the RTL's names, with dots, brackets or $, for registers and
# instantiated cells. Anything else is counted as other.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    set kind ""
    if {$type eq "CORE_ANTENNACELL" || $master_name eq "sg13g2_antennanp"} {
        set kind diode
    } elseif {$master_name in {sg13g2_tiehi sg13g2_tielo}} {
        set kind tie
    } else {
        foreach {candidate pattern} $name_kinds {
            if {[regexp $pattern $name]} {
                set kind $candidate
                break
            }
        }
    }
    if {$kind eq "" && [regexp {^sg13g2_(s?df|dl[hl])} $master_name]} {
        set kind register
    }
    if {$kind eq "" && [regexp {^_[0-9]+_$|[.\[$]} $name]} {
        set kind logic
    }
    if {$kind eq ""} {
        set kind other
        puts "cell_kinds: other: $name ($master_name)"
    }
    incr count($kind)
}

# Print one line for the stage
set total 0
set fields {}
foreach kind $kinds {
    incr total $count($kind)
    lappend fields "$kind=$count($kind)"
}
puts "cell_kinds: $stage [join $fields] total=$total"
