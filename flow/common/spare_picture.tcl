# Routed layout picture over the die, for the spare clusters to be marked on

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SLC_DEF)

# The picture spans the die exactly, so that scripts/spare_picture.py can
# place its marks
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set hidden {Nets/Power Nets/Ground Layers/TopMetal2 Layers/TopMetal1 Layers/TopVia2 Layers/TopVia1}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -area $area -width 1600 {*}$options $::env(SLC_IMAGE)
puts "spare_picture: $::env(SLC_IMAGE) over [join $area { }]"
