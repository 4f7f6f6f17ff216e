# slc_part layout constraints

# Lay out at 130 MHz
# The one layout is signed off at 115 and at 130 MHz, so it is made at the
# faster grade with that grade's port budget (constraints/slc_part_130_func.sdc).
set slc_core_period 7.692
set slc_part_budget 4.0

# Clock, grade and port budget
source constraints/slc_part_common.sdc
