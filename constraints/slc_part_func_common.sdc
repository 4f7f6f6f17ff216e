# slc_part functional mode

# Hold the test inputs low
# Functional mode runs with scan shift off and resets from the registers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Clock, grade and port budget
source constraints/slc_part_common.sdc
