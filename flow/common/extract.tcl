# Corner parasitics

read_db $::env(SLC_ODB)

# Restore the cut resistances of the technology LEF
# The platform's RC script, which every layout stage sources, stores a tenth
# of the LEF's via resistance in the database. The rules carry none, so each
# corner takes the LEF's values, as the sign-off extraction does.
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
        puts [format "extract: %s %.2f ohm, %.2f in the database" $layer $ohms $stored]
    }
}
close $lef

# Extract with the corner's rules
set corner $::env(SLC_CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(SLC_RULES)
write_spef $::env(SLC_SPEF)
puts "extract: $corner parasitics from $::env(SLC_RULES) in $::env(SLC_SPEF)"
