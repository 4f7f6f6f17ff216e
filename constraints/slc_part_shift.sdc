# slc_part scan shift mode

# Hold the test inputs high
# Shift mode takes every chain through its scan input and every reset from
# the pin, so scan_en and test_mode stay high for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold the reset inactive
# The tester holds both chip resets inactive for the whole of shift
# (Strawberry-SLC integration guide, section Resets), and the top passes
# core_rst_n from its pin to this port through its test-mode multiplexer.
set_case_analysis 1 [get_ports core_rst_n]

# core_clk at 25 MHz with 10 ns outside every port
# Shift runs alike at every grade.
set slc_core_period 40.0
set slc_part_budget 10.0
source constraints/slc_part_common.sdc
