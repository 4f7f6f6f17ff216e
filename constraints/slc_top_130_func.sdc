# slc_top functional mode, 130 MHz

# Set the grade
set slc_core_period 7.692

# Test inputs, clocks, crossings and port budgets
source constraints/slc_top_func_common.sdc
