# Strawberry-SLC partition, release 1.2 ECO: sign-off configuration
# Run from the patched copy (make eco-tree), whose tests/cases the patched
# model writes: cd build/eco/tree && signoff run signoff/slc_part_eco.toml
name = "slc_part-eco"
include = "signoff/slc_part.limits.toml"
design = "designs/slc_part.json"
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

# The ECO is patched into release 1.1's routed partition, so its ports, pins,
# outline, clock tree and placement stay as they were, but for these:
#   u_detector.pending     new flops, the detector's restart request for each
#                          beam, on the scan chains
#   u_cross_cov.restart    new flops, the fold's restart bit for each beam, on
#                          the scan chains
#   eco_leaf_buffer_*      clock buffers that the ECO adds beside a leaf of the
#                          tree to clock the new flops
#   removed cells          the old fan-in of wdata_q in u_cross_cov, the
#                          quarter-step blend, which the ECO removes
# The names are matched against those that the check prints, whose flops carry
# the cell suffix ($_DFFE_PP0P_), hence the trailing wildcards. The check
# prints only the first few removed cells, so make eco-except lists them from
# the ECO's own list and make eco-except-check fails when they differ.
[frozen]
start = "build/part/final/slc_part.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_detector.pending[*]*",
    "u_cross_cov.restart[*]*",
    "eco_leaf_buffer_*",
    # begin removed cells, written by scripts/eco_except.py from the ECO's list
    # end removed cells
]
reason = "release 1.2 adds the pending and restart flops of the avg_r restart and the leaf buffers that clock them (clock_tree), and replaces the fold's blend cone in u_cross_cov, whose old cells the ECO removes (placement)"

# Only new and resized cells may move
[[goal]]
figure = "cells_moved"
max = 0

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
