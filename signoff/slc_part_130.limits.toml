# Strawberry-SLC partition (slc_part), 130 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.26]

# outline of release 1.0 to 1.2: 1,699.68 x 922.32 um
[[goal]]
figure = "die_area_um2"
max = 1568000

# lane count of the 6-lane product, so that a build without its define fails
[[goal]]
figure = "bench_lanes"
min = 6.0
max = 6.0
