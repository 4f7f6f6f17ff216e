# slc_top layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SLC_DEF)

# Draw cells, macros and pins without the supply grid
set hidden {Nets/Power Nets/Ground Layers/TopMetal2 Layers/TopMetal1 Layers/Metal5 Layers/TopVia2 Layers/TopVia1}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(SLC_IMAGE)
puts "picture: $::env(SLC_IMAGE)"
