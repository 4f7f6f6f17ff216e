# Strawberry-SLC top level (slc_top): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.2
max_delay_ns = 8.695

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

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

# ports other than the two streams: scan, test and status
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 25

# beam stream from the deserializer
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 25

# correlator interface
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 25

# scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 25

# sustained per-beam rate: 115 MHz x LANES / 384, so 299.5 ksps for each lane
# and 1,797 ksps at the planned 6 lanes
[[goal]]
figure = "beam_rate_ksps_per_lane"
value = "bench_beam_rate_ksps / bench_lanes"
min = 299.0

[[goal]]
figure = "bench_beam_rate_ksps"
min = 1794.0

# outline at RTL freeze: the L's bounding box, 5,229.12 x 2,090.34 um, which
# holds the four partitions, the spine, the top region and the notch
[[goal]]
figure = "die_area_um2"
max = 10931000

# lane count of the 6-lane product, so that a build without its define fails
[[goal]]
figure = "bench_lanes"
min = 6.0
max = 6.0
