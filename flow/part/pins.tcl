# Partition pin placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the pin field between the 512x32 SRAMs and their halos
set sram_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match RM_IHPSG13_1P_512x32_* [$master getName]]} {
        set sram_width [expr {max($sram_width, double([$master getWidth]) / $dbu)}]
    }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set field_west [expr {double([$core xMin]) / $dbu + $sram_width + $halo_x}]
set field_east [expr {double([$core xMax]) / $dbu - $sram_width - $halo_x}]
set north [expr {double([$die yMax]) / $dbu}]

# Order the ports by interface, west to east
set order {scan_in* test_mode scan_en core_rst_n sch_* cfg_* bc_r_* bc_aux* mb_* po_* scan_out*}
set ports {}
foreach pattern $order {
    set group {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $ports && $name ni $group} {
            lappend group $name
        }
    }
    lappend ports {*}[lsort -dictionary $group]
}

# Refuse a port that no group takes
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $ports && $name ne "core_clk" && [$bterm getSigType] ni {POWER GROUND}} {
        error "pins: port $name belongs to no group"
    }
}

# Put the clock pin in the middle
# The trunk then runs straight down into the logic between the SRAMs and
# never crosses one.
set middle [expr {[llength $ports] / 2}]
set ports [linsert $ports $middle core_clk]

# Spread the pins evenly over the field, on the tracks
set layer $::env(SLC_PIN_LAYER)
set pitch [expr {($field_east - $field_west) / [llength $ports]}]
set index 0
foreach name $ports {
    set x [expr {$field_west + ($index + 0.5) * $pitch}]
    set x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$north - 0.5}]] -pin_size {0.2 1.0}
    incr index
}
puts [format "pins: %d pins on %s from x = %.1f to %.1f um, %.2f um apart" \
    [llength $ports] $layer $field_west $field_east $pitch]
