# Strawberry-SLC partition at 130 MHz, release 2.2 ECO: sign-off configuration
# The canceller bypass laid into release 2.1's routed partition in Metal1 to
# Metal3. Run it from the patched copy (make eco-tree), whose RTL and cases
# the patches write: cd build/eco/tree && signoff run signoff/slc_part_130_eco.toml
include = "signoff/slc_part_130.limits.toml"
design = "designs/slc_part_130.json"
patience = 3

[files]
synth = "build/eco/part/synth/slc_part.v"
def = "build/eco/part/final/slc_part.def"
gds = "build/eco/part/final/slc_part.gds"

# design.json's bench holds at most twelve runs, so later runs stand here.
# They count for coverage and mutants, but not at a release.
[[extra_bench]]
top = "slc_tb"
files = ["rtl/top/*.v", "tb/slc_tb.sv"]
plusargs = ["+test=gap_middle"]

# Planted faults in the top's gap path, which the slow_input run must catch:
# a core that sees only the gaps of a block's first and last frame, and one
# that sees no gap at all and so flags blocks with gaps.
[[fault]]
patch = "tests/faults/edge_gaps.patch"
fails = "bench:run/test=slow_input"

[[fault]]
patch = "tests/faults/gaps_ignored.patch"
fails = "bench:run/test=slow_input"

[[mode]]
name = "func"
sdc = ["constraints/slc_part_130_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_part_130_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# partition ports: 4.0 ns outside at 130 MHz too, derived in
# constraints/slc_part_130_func.sdc from the boundary paths of the layout
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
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

# Metal-only ECO: the start is release 2.1's final partition, rebuilt from the
# locked sources. Its ports, pins, outline, clock tree, placement and base
# layers stay, and so does every layer from Via3 up, so that only Metal1,
# Via1, Metal2, Via2 and Metal3 change. The used spares keep their places and
# sizes, so no cell is added, removed, resized or moved.
[frozen]
start = "build/part/final/slc_part.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
