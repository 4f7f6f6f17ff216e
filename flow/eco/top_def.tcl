# The top's DEF, written again with the ECO'd partition's abstract

# Read release 2.1's final top with the ECO'd partition's LEF and write it out
# The layout does not change. The sign-off command takes a start that is the
# final file byte for byte as a mistaken configuration, so the frozen check
# of the top compares this written copy with release 2.1's DEF instead.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(SLC_DEF)
write_def $::env(SLC_OUT)
puts "top_def: $::env(SLC_OUT) from $::env(SLC_DEF)"
