# Final netlist with antenna diodes

# Leave out the fill cells alone. The flow's own final netlist also drops the
# antenna diodes, whose pins the extracted parasitics still name.
read_db $::env(SLC_ODB)
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} {
            lappend fill [$master getName]
        }
    }
}
write_verilog -remove_cells $fill $::env(SLC_NETLIST)
puts "write_netlist: $::env(SLC_NETLIST) without [llength $fill] fill masters"
