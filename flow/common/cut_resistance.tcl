# Cut resistances of the technology LEF

# Restore them in the database
# The platform's RC script, which every layout stage sources, stores a tenth
# of the LEF's via resistance in the database. The extraction rules carry
# none, so each corner takes the LEF's values, as the sign-off extraction does.
set tech [[ord::get_db] getTech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set stored [[$tech findLayer $layer] getResistance]
        [$tech findLayer $layer] setResistance $ohms
        puts [format "cut_resistance: %s %.2f ohm, %.2f in the database" $layer $ohms $stored]
    }
}
close $lef
