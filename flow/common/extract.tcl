# Corner parasitics

read_db $::env(SLC_ODB)

# Restore the cut resistances of the technology LEF
source [file join [file dirname [info script]] cut_resistance.tcl]

# Extract with the corner's rules
set corner $::env(SLC_CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(SLC_RULES)
write_spef $::env(SLC_SPEF)
puts "extract: $corner parasitics from $::env(SLC_RULES) in $::env(SLC_SPEF)"
