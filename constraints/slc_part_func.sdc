# slc_part functional mode, 115 MHz

# Set the grade
set slc_core_period 8.695
set slc_part_budget 4.0

# Test inputs, clock and port budget
source constraints/slc_part_func_common.sdc
