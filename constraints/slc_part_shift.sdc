# slc_part scan shift mode

# Hold the test inputs high
# Shift mode takes every chain through its scan input and every reset from
# the pin, so scan_en and test_mode stay high for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# core_clk at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Long-life grade
source constraints/grade.tcl

# Port drive and load
set part_inputs [get_ports -filter "direction == input"]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $part_inputs
set_load 0.025 [all_outputs]

# Port budget
source /opt/signoff/sdc.tcl
set part_data_inputs [all_inputs -no_clocks]
set part_outside [at_mean_arrival core_clk]
set_input_delay {*}$part_outside -max 10.0 $part_data_inputs
set_input_delay {*}$part_outside -min 0.0 $part_data_inputs
set_output_delay {*}$part_outside -max 10.0 [all_outputs]
set_output_delay {*}$part_outside -min 0.0 [all_outputs]
