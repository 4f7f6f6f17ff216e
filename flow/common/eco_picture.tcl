# Routed layout picture over the window of an ECO

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SLC_DEF)

# Show the ECO's layers: the supply, the upper metals and the cell names
# would cover them
set area $::env(SLC_AREA)
set hidden {Nets/Power Nets/Ground Layers/TopMetal2 Layers/TopMetal1 Layers/TopVia2 Layers/TopVia1
    Layers/Metal5 Layers/Via4 Layers/Metal4 Layers/Via3 Misc/Instances/Names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -area $area -width $::env(SLC_WIDTH) {*}$options $::env(SLC_IMAGE)
puts "eco_picture: $::env(SLC_IMAGE) over [join $area { }]"
