# slc_part functional mode, 130 MHz

# Set the grade
# The port budget stays at 4.0 ns outside. On the 130 MHz layout the top's
# worst path to a partition pin takes 2.38 ns (core_rst_n of u_part2, placed
# top with ideal clocks), or 2.9 ns with 0.5 ns for the clock difference. The
# partition's worst boundary path takes 1.76 ns inside (last register to
# scan_out at global route), so it would meet up to 5.67 ns outside. 4.0 ns
# leaves 1.1 ns to the top and 1.7 ns to the partition (make boundary-paths).
set slc_core_period 7.692
set slc_part_budget 4.0

# Test inputs, clock and port budget
source constraints/slc_part_func_common.sdc
