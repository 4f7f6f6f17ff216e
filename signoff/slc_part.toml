# Strawberry-SLC partition: sign-off configuration
include = "signoff/slc_part.limits.toml"
design = "designs/slc_part.json"
patience = 3

[files]
synth = "build/part/synth/slc_part.v"
def = "build/part/final/slc_part.def"
gds = "build/part/final/slc_part.gds"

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
sdc = ["constraints/slc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# partition ports: the first budget of 4.0 ns outside, set by the copy at the
# far end of the band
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
