# slc_part scan shift mode, 130 MHz grade

# Shift at 25 MHz
# The shift clock and budgets do not change with the functional grade.
source constraints/slc_part_shift.sdc
