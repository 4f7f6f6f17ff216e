# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
array set twin $::env(SLC_SCAN_TWINS)

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# Replace every flop by its scan twin under the same name
# The twin takes the flop's nets pin by pin, and its scan enable goes to
# scan_en. Scan data stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} {
        continue
    }
    set name [$inst getName]
    set scan_master [$db findMaster $twin($master_name)]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}

# Refuse any flop left without a twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
        && ![string match *lgcp* [$master getName]] && ![$master isBlock]} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan_swap: $swapped flops replaced by their scan twins"
