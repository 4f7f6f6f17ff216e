# Strawberry-SLC partition at 8 lanes (slc_part_8lane): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 41000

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
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# lane count of the derivative, so that a build without its define fails
[[goal]]
figure = "bench_lanes"
min = 8.0
max = 8.0
