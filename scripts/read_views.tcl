# Hand-off read-back

# Read a level's hand-off files in a session that did not write them. With
# READ_CHECK=views the LEF and the Liberty of every corner are read and their
# pins compared. With READ_CHECK=timing the netlist is linked against the
# corner's Liberty, the corner's SPEF read and one mode's constraints timed
# as they stand in the hand-off folder, without the port-budget helper.
set level $::env(READ_LEVEL)
set folder [file normalize $::env(READ_FOLDER)]
set check $::env(READ_CHECK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
array set kit_corner {
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Stop on the first fault
proc fail {message} {
    puts "read_views: FAIL, $message"
    exit 1
}

# Return a hand-off file that exists and holds something
proc handoff_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return $path
}

# Read the Liberty of a corner, the partition's from the hand-off
proc read_corner {corner} {
    lassign $::kit_corner($corner) cells memories
    read_liberty $::platform/lib/sg13g2_$cells.lib
    foreach macro $::macros {
        read_liberty $::sram/lib/${macro}_$memories.lib
    }
    if {$::level ne "slc_part"} {
        read_liberty [handoff_file $::folder/slc_part/slc_part_$corner.lib]
    }
}

# Read the LEF of the kit and the partition
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
if {$level ne "slc_part"} {
    read_lef [handoff_file $folder/slc_part/slc_part.lef]
}

if {$check eq "views"} {
    # Read the level's LEF
    read_lef [handoff_file $folder/$level/$level.lef]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "$level.lef holds no macro $level"
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    set lef_pins [lsort $lef_pins]
    puts [format "read_views: %s.lef, %.2f x %.2f um, %d signal pins, %d obstructions" $level \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
        [llength $lef_pins] [llength [$master getObstructions]]]

    # Read each corner's Liberty and compare its pins with the LEF
    foreach corner {slow typ fast} {
        set lib [handoff_file $folder/$level/${level}_$corner.lib]
        read_liberty $lib
        set cell [get_lib_cells -quiet ${level}_$corner/$level]
        if {$cell eq ""} {
            fail "[file tail $lib] holds no cell $level in library ${level}_$corner"
        }
        # Compare bits, leaving out the bus ports that hold them
        set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
        set buses [lsort -unique [lmap name $names {
            if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue
            set bus
        }]]
        set lib_pins [lsort [lmap name $names {if {$name in $buses} continue; set name}]]
        set missing [lmap pin $lef_pins {if {$pin in $lib_pins} continue; set pin}]
        set extra [lmap pin $lib_pins {if {$pin in $lef_pins} continue; set pin}]
        if {[llength $missing] || [llength $extra]} {
            fail "[file tail $lib] lacks [llength $missing] LEF pins ([lrange $missing 0 4]) and has\
                [llength $extra] pins that the LEF lacks ([lrange $extra 0 4])"
        }
        puts "read_views: [file tail $lib], cell $level with the LEF's [llength $lib_pins] pins"
    }
    puts "read_views: PASS $level views"
    exit 0
}

# Link the netlist against the corner's Liberty
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
read_corner $corner
read_verilog [handoff_file $folder/$level/$level.v]
if {[catch {link_design $level} message]} {
    fail "$level.v does not link: $message"
}

# Read the corner's parasitics
read_spef [handoff_file $folder/$level/${level}_$corner.spef]

# Refuse loaded drivers without parasitics
# Tie cells and outputs that drive nothing, such as unused SRAM data bits,
# carry no wire worth timing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
}
puts "read_views: $level.v linked, [llength [get_cells -hierarchical *]] instances,\
    $unannotated drivers without parasitics, tie cells or unloaded"

# Time the mode from the hand-off folder
set sdc [handoff_file $folder/constraints/$::env(READ_SDC)]
read_sdc $sdc
if {[info procs at_mean_arrival] ne "" || [info procs mean_clock_arrival] ne ""} {
    fail "[file tail $sdc] loaded the port-budget helper"
}

# Refuse ideal clocks
# The constraints must propagate every clock themselves, as the layout's
# timing does.
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "[file tail $sdc] leaves [get_name $clock] ideal"
    }
}
puts [format "read_views: %s %s %s %s setup %+.3f ns, hold %+.3f ns" $level $mode $corner [file tail $sdc] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
puts "read_views: PASS $level $mode $corner"
exit 0
