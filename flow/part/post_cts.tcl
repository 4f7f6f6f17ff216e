# Partition steps behind the clock tree

# Put a buffer just inside the clock pin and size up the root
# The tree builder roots the tree near the middle of the core, 400 um below
# the pin, so the top would drive that whole trunk. A bound on the distance
# between tree cells also buffers the way down, but it added 0.9 ns of
# latency. A buf_8 root reached 0.22 ns of slew at the slow corner. The root
# stays where the builder put it, because moved up to the pin it takes the
# trunk out of the clock path that all registers share, and the SRAM reads
# lost 0.036 ns of reconvergence credit.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pin_box [[$block findBTerm core_clk] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {double([[$block getCoreArea] yMax]) / $dbu - 2 * 3.78}]
set root [[[[$block findBTerm core_clk] getNet] get1stSignalInput] getInst]
replace_cell [$root getName] $::env(SLC_CLOCK_ROOT_CELL)
set buffer [insert_buffer -net core_clk -buffer_cell $::env(SLC_CLOCK_PIN_BUFFER) -location [list $x $y] \
    -buffer_name clock_pin_buffer -net_name clock_pin_net]
foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
    }
}

# Line the buffer's input up under the pin
# The buf_16's input lies 11 um from its origin, and the router reached it
# from the pin with a single-width stub that breaks the trunk rule.
set input_box [[$buffer findITerm A] getBBox]
set shift [expr {round($x * $dbu - ([$input_box xMin] + [$input_box xMax]) / 2.0)}]
lassign [$buffer getLocation] buffer_x buffer_y
$buffer setLocation [expr {$buffer_x + $shift}] $buffer_y
detailed_placement
puts [format "post_cts: %s at (%.2f %.2f) behind the clock pin, root %s as %s" [$buffer getName] \
    {*}[lmap value [$buffer getLocation] {expr {double($value) / $dbu}}] \
    [$root getName] $::env(SLC_CLOCK_ROOT_CELL)]

# Hang the clock gates of the input registers one level higher
# The registers that capture the data inputs sit behind clock gates at the
# tree's deepest level and saw the clock after the mean arrival, from which
# the input budgets count, so both this level and the top padded the paths
# into them for hold. One level up they see it about 0.05 ns earlier at the
# fast corner and 0.12 ns at the slow one, and the paths that they launch keep
# about 0.08 ns of hold before repair.
set test_ports {core_clk core_rst_n scan_en test_mode}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni $test_ports && ![string match scan_in* $name]} {
        lappend data_inputs $port
    }
}
set input_gates {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            if {$inst ni $input_gates} {
                lappend input_gates $inst
            }
            break
        }
        set iterm [$inst findITerm A]
    }
}
foreach gate $input_gates {
    set clock_iterm [$gate findITerm CLK]
    set driver [[[$clock_iterm getNet] getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    set loads [llength [lsearch -all -inline -not [lmap iterm [$parent getITerms] {$iterm isInputSignal}] 0]]
    if {[$parent getBTerms] ne "" || $loads >= 8} {
        puts "post_cts: [$gate getName] stays behind [$driver getName]"
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $parent
    puts "post_cts: [$gate getName] moved from [$driver getName] to [$parent getName]"
}

# Sharpen the SRAM clocks
source $::env(SLC_ROOT)/flow/common/sram_clock.tcl

# Protect the spare flops again, now on their leaf nets
source $::env(SLC_ROOT)/flow/common/spares.tcl
spare_protect "behind the clock tree"

# Apply the grade and repair
source $::env(SLC_ROOT)/flow/common/cts_grade.tcl
