# slc_top scan shift mode

# Check the grade
# Each grade's shift file sets the functional core period, which bounds the
# link FIFO crossings, and then sources this one. It is cleared once read, so
# that a file read later in the same session cannot take it over without
# setting its own.
if {![info exists slc_core_period]} {
    error "slc_top constraints: slc_core_period is not set, read a grade's file such as constraints/slc_top_130_shift.sdc"
}
set core_period $slc_core_period
unset slc_core_period

# Hold the test inputs high
# Shift mode takes every chain through its scan input and every reset from
# the pin, so scan_en and test_mode stay high for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive
# The tester holds core_rst_n and link_rst_n inactive for the whole of shift
# (Strawberry-SLC integration guide, section Resets). In test mode each
# reaches the flops and the partitions' reset ports straight from its pin
# through the test-mode multiplexers, so a pulse would clear the chains.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports link_rst_n]

# core_clk at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link_clk at 25 MHz
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.26 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Long-life grade
source constraints/grade.tcl

# Link FIFO crossings
# The clocks are asynchronous and meet only in the link FIFO and its reset
# bridges, where Gray-coded pointers pass through synchronizers and words are
# read once the synchronized pointer shows them. Each crossing is bounded to
# the grade's functional core period without clock latency, as in the
# functional mode, so that the pointer bits arrive within one period of each
# other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]

# Drop hold on the same crossings
# Pointer bits land in a synchronizer first stage, and a stored word is
# stable long before the read side takes it, so hold against an unrelated
# edge means nothing there. The bounds above stay.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Scan ports by clock
# Chain 20 runs through the link_clk registers, chains 0 to 19 through the
# core_clk ones.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Port budgets
# Every port has 10 ns outside at the 40 ns shift clock.
source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]
set core_outside [at_mean_arrival core_clk]

# Beam stream on link_clk
set_input_delay {*}$link_outside -max 10.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$link_outside -max 10.0 [get_ports in_ready]
set_output_delay {*}$link_outside -min 0.0 [get_ports in_ready]

# Correlator interface on core_clk
set_input_delay {*}$core_outside -max 10.0 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 10.0 [get_ports {out_valid out_data[*] out_excised out_first out_gap}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_valid out_data[*] out_excised out_first out_gap}]

# Status on core_clk
set_output_delay {*}$core_outside -max 10.0 [get_ports stat_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports stat_*]

# Test ports
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$link_outside -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$link_outside -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[20]}]

