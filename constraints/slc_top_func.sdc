# slc_top functional mode, 115 MHz

# Set the grade
set slc_core_period 8.695

# Test inputs, clocks, crossings and port budgets
source constraints/slc_top_func_common.sdc
