# Partition input diodes

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
    error "port_diodes: the library has no sg13g2_antennanp"
}
set row_height [expr {round(3.78 * $dbu)}]
set core_top [[$block getCoreArea] yMax]

# Put one diode on each input net, just inside the pin
# The top's wires into an input pin end on a gate inside the partition, and
# an abstract need not carry that gate's antenna figures. The diode protects
# whatever metal the top adds there.
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set diode [odb::dbInst_create $block $master "port_diode_$name"]
    [$diode findITerm A] connect $net
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    $diode setLocation $x [expr {$core_top - 2 * $row_height}]
    $diode setPlacementStatus PLACED
    incr count
}

# Legalize and join the diodes to the supplies
global_connect
detailed_placement
puts "port_diodes: $count diodes beside the input pins"
