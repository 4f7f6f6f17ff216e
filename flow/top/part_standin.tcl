# Stand-in abstract of slc_part

# Take the folder and size from the command line
# The stand-in lets the top be floorplanned and placed before the partition
# is, and gives way to the placed partition's abstract as soon as that exists.
set out_dir [lindex $argv 0]
set width 1700.16
set height 660.24
if {[llength $argv] >= 3} {
    set width [lindex $argv 1]
    set height [lindex $argv 2]
}
file mkdir $out_dir
puts "part_standin: slc_part stand-in of $width x $height um into $out_dir"

# Partition ports in pin-field order
# Each entry is name, direction and width.
set ports {
    {po_valid output 1} {po_excised output 1} {po_data output 64}
    {scan_out output 4} {scan_in input 4} {scan_en input 1} {test_mode input 1}
    {core_rst_n input 1}
    {sch_slot input 1} {sch_beam input 3} {sch_frame input 5} {sch_block input 1}
    {sch_gap input 1} {mb_valid input 1} {mb_data input 64}
    {bc_aux_valid input 1} {bc_aux input 64}
    {bc_r_valid input 1} {bc_r_index input 4} {bc_r_data input 32} {bc_r_exp input 6}
    {cfg_enable input 8} {cfg_mu input 4} {cfg_threshold input 15} {cfg_noise input 30}
}

# Expand buses into bits
set bits {}
foreach port $ports {
    lassign $port name direction size
    if {$size == 1} {
        lappend bits [list $name $direction]
    } else {
        for {set i 0} {$i < $size} {incr i} {
            lappend bits [list "$name\[$i\]" $direction]
        }
    }
}

# Lay the pin field between the two north SRAMs
# The 512x32 macros take 417 um at each north corner, so the field starts
# 435 um in from the west edge. core_clk takes the middle of the field.
set field_x0 435.12
set field_x1 [expr {$width - 435.12}]
set half [expr {[llength $bits] / 2}]
set bits [linsert $bits $half {core_clk input}]
set count [llength $bits]
set pitch [expr {floor(($field_x1 - $field_x0) / ($count - 1) / 0.48) * 0.48}]
puts "part_standin: $count pins at a pitch of $pitch um"

# Format a length in microns
proc um {value} {
    return [format %.3f $value]
}

# Write the LEF
set lef [open $out_dir/slc_part.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
puts $lef "MACRO slc_part"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN slc_part 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
puts $lef "  SYMMETRY X Y ;"

# Place signal pins on Metal2 and Metal4 in turn
set index 0
foreach bit $bits {
    lassign $bit name direction
    set x [expr {$field_x0 + $index * $pitch}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    if {$name eq "core_clk"} {
        set layer Metal4
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE [expr {$name eq "core_clk" ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef "        RECT [um [expr {$x - 0.1}]] [um [expr {$height - 1.0}]] [um [expr {$x + 0.1}]] [um $height] ;"
    puts $lef "    END"
    puts $lef "  END $name"
    incr index
}

# Place supply pins as TopMetal1 straps over the whole height
set strap_width 6.0
set strap_pitch 100.0
foreach {net use offset} {VDD POWER 30.0 VSS GROUND 80.0} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER TopMetal1 ;"
    for {set x $offset} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
        puts $lef "        RECT [um $x] 0.000 [um [expr {$x + $strap_width}]] [um $height] ;"
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

# Block Metal1 to Metal5, leaving the pin field's edge open on Metal2 to Metal4
set edge [expr {$height - 1.5}]
puts $lef "  OBS"
foreach layer {Metal1 Metal5} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [um $width] [um $height] ;"
}
foreach layer {Metal2 Metal3 Metal4} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [um $width] [um $edge] ;"
    puts $lef "      RECT 0.000 [um $edge] [um [expr {$field_x0 - 2.0}]] [um $height] ;"
    puts $lef "      RECT [um [expr {$field_x0 + ($count - 1) * $pitch + 2.0}]] [um $edge] [um $width] [um $height] ;"
}
puts $lef "  END"
puts $lef "END slc_part\n"
puts $lef "END LIBRARY"
close $lef

# Format one table of a timing arc
proc table {name template values} {
    set rows {}
    foreach row $values {
        lappend rows "\"[join $row {, }]\""
    }
    return "        $name ($template) \{\n          values ([join $rows {, }]);\n        \}\n"
}

# Scale every entry of a table
proc scale {values factor} {
    lmap row $values {lmap value $row {format %.3f [expr {$value * $factor}]}}
}

# Write one corner's Liberty
# Every input is registered at the boundary and every output comes from a
# register, so each data pin has one arc to core_clk. The slow figures assume
# a clock insertion of about 0.8 ns inside the partition, and the fast corner
# takes 45% of each.
proc write_liberty {file corner factor voltage temperature} {
    global ports width height
    set clock_to_output [scale {{1.30 1.42} {1.36 1.48}} $factor]
    set setup [scale {{0.35 0.40} {0.42 0.48}} $factor]
    set hold [scale {{0.12 0.10} {0.08 0.06}} $factor]
    set transition [scale {{0.08 0.45} {0.10 0.47}} $factor]
    set condition ${corner}_${voltage}V_${temperature}C

    set lib [open $file w]
    puts $lib "library (slc_part_standin_$corner) \{"
    puts $lib "  delay_model : table_lookup;"
    puts $lib "  time_unit : \"1ns\";"
    puts $lib "  voltage_unit : \"1V\";"
    puts $lib "  current_unit : \"1mA\";"
    puts $lib "  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  leakage_power_unit : \"1nW\";"
    puts $lib "  capacitive_load_unit (1, pf);"
    foreach {key value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50
        output_threshold_pct_rise 50 output_threshold_pct_fall 50
        slew_lower_threshold_pct_rise 20 slew_lower_threshold_pct_fall 20
        slew_upper_threshold_pct_rise 80 slew_upper_threshold_pct_fall 80} {
        puts $lib "  $key : $value;"
    }
    puts $lib "  nom_process : 1.0;"
    puts $lib "  nom_voltage : $voltage;"
    puts $lib "  nom_temperature : $temperature;"
    puts $lib "  operating_conditions (\"$condition\") \{"
    puts $lib "    process : 1.0; voltage : $voltage; temperature : $temperature;"
    puts $lib "  \}"
    puts $lib "  default_operating_conditions : \"$condition\";"
    foreach {template first second} {delay_2x2 input_net_transition total_output_net_capacitance
        check_2x2 related_pin_transition constrained_pin_transition} {
        puts $lib "  lu_table_template ($template) \{"
        puts $lib "    variable_1 : $first;"
        puts $lib "    variable_2 : $second;"
        puts $lib "    index_1 (\"0.1, 1.0\");"
        puts $lib "    index_2 (\"[expr {$template eq "delay_2x2" ? "0.005, 0.1" : "0.1, 1.0"}]\");"
        puts $lib "  \}"
    }

    # Declare one bus type for each width
    set widths {}
    foreach port $ports {
        set size [lindex $port 2]
        if {$size > 1 && [lsearch $widths $size] < 0} {
            lappend widths $size
            puts $lib "  type (bus_$size) \{"
            puts $lib "    base_type : array; data_type : bit; bit_width : $size;"
            puts $lib "    bit_from : [expr {$size - 1}]; bit_to : 0; downto : true;"
            puts $lib "  \}"
        }
    }

    puts $lib "  cell (slc_part) \{"
    puts $lib "    area : [um [expr {$width * $height}]];"
    puts $lib "    dont_use : true;"
    puts $lib "    interface_timing : true;"
    puts $lib "    pin (core_clk) \{"
    puts $lib "      direction : input;"
    puts $lib "      clock : true;"
    puts $lib "      capacitance : 0.006;"
    puts $lib "    \}"

    # Give each port its arc
    foreach port $ports {
        lassign $port name direction size
        if {$size > 1} {
            puts $lib "    bus ($name) \{"
            puts $lib "      bus_type : bus_$size;"
        } else {
            puts $lib "    pin ($name) \{"
        }
        puts $lib "      direction : $direction;"
        if {$direction eq "input"} {
            puts $lib "      capacitance : 0.004;"
            foreach {kind values} [list setup_rising $setup hold_rising $hold] {
                puts $lib "      timing () \{"
                puts $lib "        related_pin : \"core_clk\";"
                puts $lib "        timing_type : $kind;"
                puts -nonewline $lib [table rise_constraint check_2x2 $values]
                puts -nonewline $lib [table fall_constraint check_2x2 $values]
                puts $lib "      \}"
            }
        } else {
            puts $lib "      max_capacitance : 0.2;"
            puts $lib "      timing () \{"
            puts $lib "        related_pin : \"core_clk\";"
            puts $lib "        timing_type : rising_edge;"
            puts -nonewline $lib [table cell_rise delay_2x2 $clock_to_output]
            puts -nonewline $lib [table cell_fall delay_2x2 $clock_to_output]
            puts -nonewline $lib [table rise_transition delay_2x2 $transition]
            puts -nonewline $lib [table fall_transition delay_2x2 $transition]
            puts $lib "      \}"
        }
        puts $lib "    \}"
    }
    puts $lib "  \}"
    puts $lib "\}"
    close $lib
}

# Write both corners
write_liberty $out_dir/slc_part_slow.lib slow 1.0 1.08 125
write_liberty $out_dir/slc_part_fast.lib fast 0.45 1.32 -40
puts "part_standin: wrote slc_part.lef, slc_part_slow.lib and slc_part_fast.lib"
