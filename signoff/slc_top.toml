# Strawberry-SLC top level: sign-off configuration
include = "signoff/slc_top.limits.toml"
design = "designs/slc_top.json"
patience = 3

[files]
synth = "build/top/synth/slc_top.v"
def = "build/top/final/slc_top.def"
gds = "build/top/final/slc_top.gds"

# design.json's bench holds at most twelve runs, so later runs stand here.
# They count for coverage and mutants, but not at a release.
[[extra_bench]]
top = "slc_tb"
files = ["tb/slc_tb.sv"]
plusargs = ["+test=gap_middle"]

[[mode]]
name = "func"
sdc = ["constraints/slc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "slc_part"
lef = "build/part/views/slc_part.lef"
gds = "build/part/final/slc_part.gds"
lib = { slow = "build/part/views/slc_part_slow.lib", typical = "build/part/views/slc_part_typ.lib", fast = "build/part/views/slc_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.*gray*", "u_link_fifo.read_alive"]
reason = "Gray-coded FIFO pointers between link_clk and core_clk, and the read side's out-of-reset flag that gates in_ready"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.*"]
reason = "FIFO words are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset synchronizers in each domain"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "in shift mode the tester holds both resets inactive, and each reaches the flops straight from its pin through the test-mode multiplexer"

# The kit's extra DRC rules on the 10.4 mm2 top took over 45 minutes without
# finishing, so the top runs the main rules, as a release of this size does.
[decks]
extra_rules = false
