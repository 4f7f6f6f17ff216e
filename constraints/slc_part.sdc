# slc_part layout constraints

# core_clk
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Long-life grade
source constraints/grade.tcl

# Port drive and load
set part_inputs [get_ports -filter "direction == input"]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $part_inputs
set_load 0.025 [all_outputs]

# Port budget
# The copy in the far leg of the top sets 4.0 ns outside the partition for
# every input and output, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set part_data_inputs [all_inputs -no_clocks]
set part_outside [at_mean_arrival core_clk]
set_input_delay {*}$part_outside -max 4.0 $part_data_inputs
set_input_delay {*}$part_outside -min 0.0 $part_data_inputs
set_output_delay {*}$part_outside -max 4.0 [all_outputs]
set_output_delay {*}$part_outside -min 0.0 [all_outputs]
