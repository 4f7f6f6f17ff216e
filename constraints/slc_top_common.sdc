# slc_top clocks, grade, crossings and port budgets

# Check the grade
# Each grade's own file sets the functional core period and then sources this
# one. It is cleared once read, so that a file read later in the same session
# cannot take it over without setting its own.
if {![info exists slc_core_period]} {
    error "slc_top constraints: slc_core_period is not set, read a grade's file such as constraints/slc_top_130_func.sdc"
}
set core_period $slc_core_period
unset slc_core_period

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link_clk
create_clock -name link_clk -period 10.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.26 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Long-life grade
source constraints/grade.tcl

# Link FIFO crossings
# The clocks are asynchronous and meet only in the link FIFO and its reset
# bridges, where Gray-coded pointers pass through synchronizers and words are
# read once the synchronized pointer shows them. Each crossing is bounded to
# the grade's core period without clock latency, so that the pointer bits
# arrive within one period of each other.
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
source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]
set core_outside [at_mean_arrival core_clk]

# Input hold margin of the layout
# The layout's flow sets SLC_INPUT_HOLD_MARGIN, so that it repairs input hold
# that much beyond the budget. The flat timing check counts the budgets from
# the mean clock arrival over the partitions' registers as well, which lies
# earlier than the top's own mean at the fast corner, and an input path that
# the layout had just met missed hold there by 0.01 ns. Sign-off reads the
# budget itself.
set input_min 0.0
if {[info exists ::env(SLC_INPUT_HOLD_MARGIN)]} {
    set input_min [expr {-$::env(SLC_INPUT_HOLD_MARGIN)}]
}

# Beam stream on link_clk
set_input_delay {*}$link_outside -max 4.5 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$link_outside -min $input_min [get_ports {in_valid in_data[*]}]
set_output_delay {*}$link_outside -max 4.5 [get_ports in_ready]
set_output_delay {*}$link_outside -min 0.0 [get_ports in_ready]

# Correlator interface on core_clk
set_input_delay {*}$core_outside -max 3.5 [get_ports out_ready]
set_input_delay {*}$core_outside -min $input_min [get_ports out_ready]
set_output_delay {*}$core_outside -max 3.5 [get_ports {out_valid out_data[*] out_excised out_first out_gap}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_valid out_data[*] out_excised out_first out_gap}]

# Status on core_clk
set_output_delay {*}$core_outside -max 3.5 [get_ports stat_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports stat_*]

# Test ports
set_input_delay {*}$core_outside -max 3.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min $input_min [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 3.5 $core_scan_in
set_input_delay {*}$core_outside -min $input_min $core_scan_in
set_output_delay {*}$core_outside -max 3.5 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$link_outside -max 3.5 [get_ports {scan_in[20]}]
set_input_delay {*}$link_outside -min $input_min [get_ports {scan_in[20]}]
set_output_delay {*}$link_outside -max 3.5 [get_ports {scan_out[20]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[20]}]

# Reset pins
# Both resets assert asynchronously and each reaches both clock domains, and
# in test mode straight from its pin. They are timed as asynchronous inputs,
# bounded to one core period without clock latency, with no hold check
# against either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
