# slc_top functional mode

# Hold the test inputs low
# Functional mode runs with scan shift off and resets from the registers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Clocks, grade, crossings and port budgets
source constraints/slc_top_common.sdc
