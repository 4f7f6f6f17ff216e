# slc_top macro placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# Check a macro instance by name and master
proc top_check_macro {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macros: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "macros: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

# Place the south band west to east
# u_part0 to u_part2 stand upright, so their pin edges face the spine above.
foreach index {0 1 2} {
    top_check_macro u_part$index slc_part
    place_macro -macro_name u_part$index -orientation R0 -exact \
        -location [list $::outline(part${index}_x) $::outline(band_y)]
}

# Place u_part3 in the leg, mirrored so that its pin edge faces down
top_check_macro u_part3 slc_part
place_macro -macro_name u_part3 -orientation MX -exact \
    -location [list $::outline(part3_x) $::outline(part3_y)]

# Place the top's SRAMs along the north edge of the top region
# Their pins lie on the bottom edge, so unrotated they face the logic below.
# The covariance memory stands beside u_part3 and the sample buffer east of it,
# leaving the corner at the link pins to the link FIFO.
set sram_halo $::outline(sram_halo)
set cov [lindex [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"] 0]
set buffer [lindex [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] 0]
if {$cov eq "" || $buffer eq ""} {
    error "macros: the top's SRAMs are missing"
}
set cov_inst [$block findInst [get_full_name $cov]]
set buffer_inst [$block findInst [get_full_name $buffer]]
set cov_width [ord::dbu_to_microns [[$cov_inst getMaster] getWidth]]
set cov_height [ord::dbu_to_microns [[$cov_inst getMaster] getHeight]]
set buffer_height [ord::dbu_to_microns [[$buffer_inst getMaster] getHeight]]
set cov_x [expr {$::outline(region_x0) + $sram_halo}]
set cov_y [expr {$::outline(region_y1) - $cov_height}]
set buffer_x [expr {$cov_x + $cov_width + $sram_halo}]
set buffer_y [expr {$::outline(region_y1) - $buffer_height}]
place_macro -macro_name [$cov_inst getName] -orientation R0 -location [list $cov_x $cov_y]
place_macro -macro_name [$buffer_inst getName] -orientation R0 -location [list $buffer_x $buffer_y]

# Fix every macro where it stands
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macros: %-28s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
