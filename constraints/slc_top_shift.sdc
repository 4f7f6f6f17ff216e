# slc_top scan shift mode, 115 MHz grade

# Set the grade
# Shift runs both clocks at 25 MHz at every grade. The grade's core period
# bounds the link FIFO crossings.
set slc_core_period 8.695

# Test inputs, resets, clocks, crossings and port budgets
source constraints/slc_top_shift_common.sdc
