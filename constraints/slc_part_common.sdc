# slc_part clock, grade and port budget

# Check the period and port budget
# Each mode's file sets both for its grade and then sources this one. They are
# cleared once read, so that a file read later in the same session cannot
# take them over without setting its own.
foreach name {slc_core_period slc_part_budget} {
    if {![info exists $name]} {
        error "slc_part constraints: $name is not set, read a grade's file such as constraints/slc_part_130_func.sdc"
    }
}
set core_period $slc_core_period
set part_budget $slc_part_budget
unset slc_core_period slc_part_budget

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Long-life grade
source constraints/grade.tcl

# Port drive and load
set part_inputs [get_ports -filter "direction == input"]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $part_inputs
set_load 0.025 [all_outputs]

# Port budget
# Every input and output has the budget outside the partition, counted from
# the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set part_data_inputs [all_inputs -no_clocks]
set part_outside [at_mean_arrival core_clk]
set_input_delay {*}$part_outside -max $part_budget $part_data_inputs
set_input_delay {*}$part_outside -min 0.0 $part_data_inputs
set_output_delay {*}$part_outside -max $part_budget [all_outputs]
set_output_delay {*}$part_outside -min 0.0 [all_outputs]
