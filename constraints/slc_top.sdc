# slc_top layout constraints

# Lay out at 130 MHz
# The one layout is signed off at 115 and at 130 MHz, so it is made at the
# faster grade.
set slc_core_period 7.692

# Clocks, grade, crossings and port budgets
source constraints/slc_top_common.sdc
