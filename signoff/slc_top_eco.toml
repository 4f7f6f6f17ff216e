# Strawberry-SLC top level, release 1.2 ECO: sign-off configuration
# Run from the patched copy (make eco-tree) after slc_part-eco has passed there:
# cd build/eco/tree && signoff run signoff/slc_top_eco.toml
name = "slc_top-eco"
include = "signoff/slc_top.limits.toml"
design = "designs/slc_top.json"
patience = 3

[files]
synth = "build/eco/top/synth/slc_top.v"
def = "build/eco/top/final/slc_top.def"
gds = "build/eco/top/final/slc_top.gds"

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

# The ECO'd partition, whose own run (slc_part-eco) must have passed on the
# same GDS and RTL
[[macro]]
name = "slc_part"
lef = "build/eco/part/views/slc_part.lef"
gds = "build/eco/part/final/slc_part.gds"
lib = { slow = "build/eco/part/views/slc_part_slow.lib", typical = "build/eco/part/views/slc_part_typ.lib", fast = "build/eco/part/views/slc_part_fast.lib" }
report = "build/signoff/slc_part-eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after the first global placement"

# The ECO is patched into release 1.1's routed top, so its ports, pins,
# outline, clock tree and placement stay as they were, but for these:
#   u_aux_cov.real_diff[1], u_aux_cov.imag_diff[1]
#                          new flops, the bit of each difference that the
#                          half step reads and the quarter step left unread
#   eco_leaf_buffer_*      clock buffers that the ECO adds beside a leaf of the
#                          tree to clock the new flops
#   removed cells          the old quarter-step fold of real_fold and
#                          imag_fold in u_aux_cov, which the ECO removes
# As in slc_part_eco.toml, make eco-except lists the removed cells.
[frozen]
start = "build/top/final/slc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_aux_cov.real_diff[1]*",
    "u_aux_cov.imag_diff[1]*",
    "eco_leaf_buffer_*",
    # begin removed cells, written by scripts/eco_except.py from the ECO's list
    "_20862_",
    "_20863_",
    "_20864_",
    "_20867_",
    "_20870_",
    "_20872_",
    "_20873_",
    "_20876_",
    "_20877_",
    "_20878_",
    "_20879_",
    "_20880_",
    "_20881_",
    "_20882_",
    "_20883_",
    "_20884_",
    "_20885_",
    "_20886_",
    "_20887_",
    "_20888_",
    "_20893_",
    "_20894_",
    "_20896_",
    "_20897_",
    "_20898_",
    "_20899_",
    "_20900_",
    "_20901_",
    "_20903_",
    "_20905_",
    "_20908_",
    "_20909_",
    "_20910_",
    "_20911_",
    "_20912_",
    "_20913_",
    "_20915_",
    "_20916_",
    "_20918_",
    "_20919_",
    "_20920_",
    "_20921_",
    "_20922_",
    "_20923_",
    "_20925_",
    "_20926_",
    "_20927_",
    "_20928_",
    "_20929_",
    "_20930_",
    "_20931_",
    "_20932_",
    "_20933_",
    "_20934_",
    "_20935_",
    "_20936_",
    "_20937_",
    "_20938_",
    "_20939_",
    "_20940_",
    "_20941_",
    "_20942_",
    "_20943_",
    "_20944_",
    "_20945_",
    "_20946_",
    "_20947_",
    "_20948_",
    "_20949_",
    "_20950_",
    "_20951_",
    "_20952_",
    "_20953_",
    "_20954_",
    "_20955_",
    "_20956_",
    "_20957_",
    "_20958_",
    "_20959_",
    "_20960_",
    "_20961_",
    "_20962_",
    "_20966_",
    "_20967_",
    "_20968_",
    "_20969_",
    "_20970_",
    "_20971_",
    "_20972_",
    "_20973_",
    "_20975_",
    "_20976_",
    "_20977_",
    "_20978_",
    "_20979_",
    "_20980_",
    "_20982_",
    "_20984_",
    "_20985_",
    "_20986_",
    "_20987_",
    "_20988_",
    "_20989_",
    "_20990_",
    "_20991_",
    "_20992_",
    "_20993_",
    "_20994_",
    "_20995_",
    "_20996_",
    "_20997_",
    "_20998_",
    "_21001_",
    "_21003_",
    "_21005_",
    "_21006_",
    "_21007_",
    "_21008_",
    "_21009_",
    "_21010_",
    "_21011_",
    "_21012_",
    "_21013_",
    "_21014_",
    "_21015_",
    "_21016_",
    "_21017_",
    "_21018_",
    "_21019_",
    "_21020_",
    "_21022_",
    "_21023_",
    "_21024_",
    "_21025_",
    "_21026_",
    "_21027_",
    "_21028_",
    "_21029_",
    "_21031_",
    "_21034_",
    "_21035_",
    "_21036_",
    "_21037_",
    "_21039_",
    "_21040_",
    "_21041_",
    "_21042_",
    "_21043_",
    "_21045_",
    "_21046_",
    "_21047_",
    "_21048_",
    "_21049_",
    "_21050_",
    "_21051_",
    "_21052_",
    "_21054_",
    "_21055_",
    "_21056_",
    "_21057_",
    "_21058_",
    "_21059_",
    "_21060_",
    "_21061_",
    "_21063_",
    "_21064_",
    "_21065_",
    "_21066_",
    "_21067_",
    "_21068_",
    "_21069_",
    "_21070_",
    "_21071_",
    "_21072_",
    "_21073_",
    "_21074_",
    "_21075_",
    "_21076_",
    "_21077_",
    "_21078_",
    "_21079_",
    "_21080_",
    "_21083_",
    "_21084_",
    "_21085_",
    "_21086_",
    "_21087_",
    "_21088_",
    "_21089_",
    "_21090_",
    "_21091_",
    "_21092_",
    "_21095_",
    "_21096_",
    "_21097_",
    "_21098_",
    "_21099_",
    "_21101_",
    "_21102_",
    "_21103_",
    "_21104_",
    "_21105_",
    "_21106_",
    "_21107_",
    "_21108_",
    "_21109_",
    "_21110_",
    "_21111_",
    "_21112_",
    "_21113_",
    "_21114_",
    "_21115_",
    "_21116_",
    "_21117_",
    "_21118_",
    "_21119_",
    "_21120_",
    "_21121_",
    "_21122_",
    "_21123_",
    "_21124_",
    "_21125_",
    "_21126_",
    "_21127_",
    "_21128_",
    "_21129_",
    "_21130_",
    "_21131_",
    "_21132_",
    "_21133_",
    "_21134_",
    "_21135_",
    "_21136_",
    "_21137_",
    "_21138_",
    "_21139_",
    "_21140_",
    "_21141_",
    "_21142_",
    "_21143_",
    "_21144_",
    "_21145_",
    "_21146_",
    "_21147_",
    "_21148_",
    "_21149_",
    "_21150_",
    "_21151_",
    "_21153_",
    "_21154_",
    "_21155_",
    "_21156_",
    "_21157_",
    "_21158_",
    "_21159_",
    "_21160_",
    "_21162_",
    "_21163_",
    "_21164_",
    "_21165_",
    "_21166_",
    "_21167_",
    "_21168_",
    "_21169_",
    "_21171_",
    "_21172_",
    "_21173_",
    "_21174_",
    "_21175_",
    "_21176_",
    "_21177_",
    "_21178_",
    "_21179_",
    "_21180_",
    "_21181_",
    "_21182_",
    "_21183_",
    "_21184_",
    "_21185_",
    "_21186_",
    "_21187_",
    "_21188_",
    "_21189_",
    "_21190_",
    "_21191_",
    "_21192_",
    "_21193_",
    "_21194_",
    "_21195_",
    "_21196_",
    "_21197_",
    "_21198_",
    "_21199_",
    "_21200_",
    "_21201_",
    "_21202_",
    "_21203_",
    "_21204_",
    "_21205_",
    "_21257_",
    "_21258_",
    "_21260_",
    "_21261_",
    "_21262_",
    "_21263_",
    "_21264_",
    "_21265_",
    "_21266_",
    "_21267_",
    "_21268_",
    "_21269_",
    "_21270_",
    "_21271_",
    "_21272_",
    "_21273_",
    "_21274_",
    "_21275_",
    "_21276_",
    "_21277_",
    "_21278_",
    "_21279_",
    "_21280_",
    "_21281_",
    "_21282_",
    "_21283_",
    "_21284_",
    "_21285_",
    "_21286_",
    "_21287_",
    "_21288_",
    "_21289_",
    "_21290_",
    "_21291_",
    "_21292_",
    "_21300_",
    "_21301_",
    "_21302_",
    "_21303_",
    "_21304_",
    "_21305_",
    "_21306_",
    "_21307_",
    "_21308_",
    "_21309_",
    "_21310_",
    "_21311_",
    "_21312_",
    "_21313_",
    "_21314_",
    "_21315_",
    "_21316_",
    "_21317_",
    "_21318_",
    "_21319_",
    "_21320_",
    "_21321_",
    "_21322_",
    "_21323_",
    "_21324_",
    "_21325_",
    "_21326_",
    "_21327_",
    "_21328_",
    "_21329_",
    "_21330_",
    "_21331_",
    "_21332_",
    "_21333_",
    "_21334_",
    "_21335_",
    "_21336_",
    "_21380_",
    "_21381_",
    "_21382_",
    "_21383_",
    "_21384_",
    "_21385_",
    "_21386_",
    "_21387_",
    "_21388_",
    "_21389_",
    "_21390_",
    "_21391_",
    "_21392_",
    "_21393_",
    "_21394_",
    "_21395_",
    "_21396_",
    "_21397_",
    "_21398_",
    "_21399_",
    "_21400_",
    "_21401_",
    "_21402_",
    "_21403_",
    "_21404_",
    "_21405_",
    "_21406_",
    "_21407_",
    "_21408_",
    "_21409_",
    "_21410_",
    "_21411_",
    "_21412_",
    "_21413_",
    "_21414_",
    "_21415_",
    "_21416_",
    "_21417_",
    "_21418_",
    "_21419_",
    "_21420_",
    "_21421_",
    "_21422_",
    "_21423_",
    "_21424_",
    "_21425_",
    "_21426_",
    "_21427_",
    "_21428_",
    "_21429_",
    "_21430_",
    "_21431_",
    "_21432_",
    "_21433_",
    "_21434_",
    "_21435_",
    "_21436_",
    "_21437_",
    "_21438_",
    "_21439_",
    "_21440_",
    "_21441_",
    "_21442_",
    "_21443_",
    "_21444_",
    "_21445_",
    "_21446_",
    "_21447_",
    "_21448_",
    "_21449_",
    "_21450_",
    "_21451_",
    "_21452_",
    "_21453_",
    "_21454_",
    "_21455_",
    "_21456_",
    "_21457_",
    "_21458_",
    "_21459_",
    "_21460_",
    "_21461_",
    "_21462_",
    "_21463_",
    "_21464_",
    "_21465_",
    "_21466_",
    "_21467_",
    "_21468_",
    "_21469_",
    "_21470_",
    "_21471_",
    "_21472_",
    "_21473_",
    "_21474_",
    "_21475_",
    "_21476_",
    "_21477_",
    "_21478_",
    "_21479_",
    "_21480_",
    "_21481_",
    "_21482_",
    "_21483_",
    "_21484_",
    "_21485_",
    "_21486_",
    "_21487_",
    "_21488_",
    "_21489_",
    "_21490_",
    "_21491_",
    "_21492_",
    "_21493_",
    "_21494_",
    "_21495_",
    "_21496_",
    "_21497_",
    "_21498_",
    "_21499_",
    "_21500_",
    "_21501_",
    "_21502_",
    "_21503_",
    "_21504_",
    "_21505_",
    "_21506_",
    "_21507_",
    "_21508_",
    "_21509_",
    "_21510_",
    "_21511_",
    "_21512_",
    "_21513_",
    "_21514_",
    "_21515_",
    "_21516_",
    "_21517_",
    "_21518_",
    "_21519_",
    "_21520_",
    "_21521_",
    "_21522_",
    "_21523_",
    "_21524_",
    "_21525_",
    "_21526_",
    "_21527_",
    "_21528_",
    "_21529_",
    "_21530_",
    "_21531_",
    "_21532_",
    "_21533_",
    "_21534_",
    "_21535_",
    "_21536_",
    "fanout72432",
    "fanout77474",
    "fanout78702",
    "fanout78716",
    "fanout78732",
    "fanout78828",
    "load_slew72371",
    "load_slew72373",
    "load_slew72374",
    "load_slew72375",
    "load_slew72376",
    "load_slew72377",
    "load_slew72378",
    "load_slew72379",
    "load_slew72380",
    "load_slew72381",
    "load_slew72382",
    "load_slew72714",
    "load_slew72715",
    "load_slew72716",
    "load_slew72719",
    "load_slew72721",
    "load_slew72722",
    "load_slew72810",
    "load_slew72811",
    "load_slew72812",
    "load_slew72816",
    "rebuffer76734",
    "rebuffer76735",
    "rebuffer76736",
    "rebuffer76737",
    "rebuffer76738",
    "rebuffer76739",
    "rebuffer76742",
    "rebuffer76743",
    "rebuffer76744",
    "rebuffer76745",
    "rebuffer76746",
    "rebuffer76747",
    "rebuffer76748",
    "rebuffer76749",
    "rebuffer77432",
    # end removed cells
]
reason = "release 1.2 adds bit 1 of u_aux_cov's two differences and the leaf buffers that clock them (clock_tree), and replaces the fold cone of u_aux_cov, whose old cells the ECO removes (placement)"

# Only new and resized cells may move
[[goal]]
figure = "cells_moved"
max = 0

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

# The chip may feed the TopMetal2 straps only at the block's west and east
# edges, so the IR check feeds each strap at its two ends. Run make top-feed
# after the outline changes.
[power]
# begin feed points, generated by scripts/supply_feed.py from the final DEF
sources.VDD = [
    ["TopMetal2", 20.16, 62.68], ["TopMetal2", 5208.96, 62.68],
    ["TopMetal2", 20.16, 122.68], ["TopMetal2", 5208.96, 122.68],
    ["TopMetal2", 20.16, 182.68], ["TopMetal2", 5208.96, 182.68],
    ["TopMetal2", 20.16, 242.68], ["TopMetal2", 5208.96, 242.68],
    ["TopMetal2", 20.16, 302.68], ["TopMetal2", 5208.96, 302.68],
    ["TopMetal2", 20.16, 362.68], ["TopMetal2", 5208.96, 362.68],
    ["TopMetal2", 20.16, 422.68], ["TopMetal2", 5208.96, 422.68],
    ["TopMetal2", 20.16, 482.68], ["TopMetal2", 5208.96, 482.68],
    ["TopMetal2", 20.16, 542.68], ["TopMetal2", 5208.96, 542.68],
    ["TopMetal2", 20.16, 602.68], ["TopMetal2", 5208.96, 602.68],
    ["TopMetal2", 20.16, 662.68], ["TopMetal2", 5208.96, 662.68],
    ["TopMetal2", 20.16, 722.68], ["TopMetal2", 5208.96, 722.68],
    ["TopMetal2", 20.16, 782.68], ["TopMetal2", 5208.96, 782.68],
    ["TopMetal2", 20.16, 842.68], ["TopMetal2", 5208.96, 842.68],
    ["TopMetal2", 20.16, 902.68], ["TopMetal2", 5208.96, 902.68],
    ["TopMetal2", 20.16, 962.68], ["TopMetal2", 5208.96, 962.68],
    ["TopMetal2", 20.16, 1022.68], ["TopMetal2", 5208.96, 1022.68],
    ["TopMetal2", 20.16, 1082.68], ["TopMetal2", 5208.96, 1082.68],
    ["TopMetal2", 20.16, 1142.68], ["TopMetal2", 3135.76, 1142.68],
    ["TopMetal2", 20.16, 1202.68], ["TopMetal2", 3135.76, 1202.68],
    ["TopMetal2", 20.16, 1262.68], ["TopMetal2", 3135.76, 1262.68],
    ["TopMetal2", 20.16, 1322.68], ["TopMetal2", 3135.76, 1322.68],
    ["TopMetal2", 20.16, 1382.68], ["TopMetal2", 3135.76, 1382.68],
    ["TopMetal2", 20.16, 1442.68], ["TopMetal2", 3135.76, 1442.68],
    ["TopMetal2", 20.16, 1502.68], ["TopMetal2", 3135.76, 1502.68],
    ["TopMetal2", 20.16, 1562.68], ["TopMetal2", 3135.76, 1562.68],
    ["TopMetal2", 20.16, 1622.68], ["TopMetal2", 3135.76, 1622.68],
    ["TopMetal2", 20.16, 1682.68], ["TopMetal2", 3135.76, 1682.68],
    ["TopMetal2", 20.16, 1742.68], ["TopMetal2", 3135.76, 1742.68],
    ["TopMetal2", 20.16, 1802.68], ["TopMetal2", 3135.76, 1802.68],
    ["TopMetal2", 20.16, 1862.68], ["TopMetal2", 3135.76, 1862.68],
    ["TopMetal2", 20.16, 1922.68], ["TopMetal2", 3135.76, 1922.68],
    ["TopMetal2", 20.16, 1982.68], ["TopMetal2", 3135.76, 1982.68],
    ["TopMetal2", 20.16, 2042.68], ["TopMetal2", 3135.76, 2042.68],
]
sources.VSS = [
    ["TopMetal2", 20.16, 42.68], ["TopMetal2", 5208.96, 42.68],
    ["TopMetal2", 20.16, 102.68], ["TopMetal2", 5208.96, 102.68],
    ["TopMetal2", 20.16, 162.68], ["TopMetal2", 5208.96, 162.68],
    ["TopMetal2", 20.16, 222.68], ["TopMetal2", 5208.96, 222.68],
    ["TopMetal2", 20.16, 282.68], ["TopMetal2", 5208.96, 282.68],
    ["TopMetal2", 20.16, 342.68], ["TopMetal2", 5208.96, 342.68],
    ["TopMetal2", 20.16, 402.68], ["TopMetal2", 5208.96, 402.68],
    ["TopMetal2", 20.16, 462.68], ["TopMetal2", 5208.96, 462.68],
    ["TopMetal2", 20.16, 522.68], ["TopMetal2", 5208.96, 522.68],
    ["TopMetal2", 20.16, 582.68], ["TopMetal2", 5208.96, 582.68],
    ["TopMetal2", 20.16, 642.68], ["TopMetal2", 5208.96, 642.68],
    ["TopMetal2", 20.16, 702.68], ["TopMetal2", 5208.96, 702.68],
    ["TopMetal2", 20.16, 762.68], ["TopMetal2", 5208.96, 762.68],
    ["TopMetal2", 20.16, 822.68], ["TopMetal2", 5208.96, 822.68],
    ["TopMetal2", 20.16, 882.68], ["TopMetal2", 5208.96, 882.68],
    ["TopMetal2", 20.16, 942.68], ["TopMetal2", 5208.96, 942.68],
    ["TopMetal2", 20.16, 1002.68], ["TopMetal2", 5208.96, 1002.68],
    ["TopMetal2", 20.16, 1062.68], ["TopMetal2", 5208.96, 1062.68],
    ["TopMetal2", 20.16, 1122.68], ["TopMetal2", 5208.96, 1122.68],
    ["TopMetal2", 20.16, 1182.68], ["TopMetal2", 3135.76, 1182.68],
    ["TopMetal2", 20.16, 1242.68], ["TopMetal2", 3135.76, 1242.68],
    ["TopMetal2", 20.16, 1302.68], ["TopMetal2", 3135.76, 1302.68],
    ["TopMetal2", 20.16, 1362.68], ["TopMetal2", 3135.76, 1362.68],
    ["TopMetal2", 20.16, 1422.68], ["TopMetal2", 3135.76, 1422.68],
    ["TopMetal2", 20.16, 1482.68], ["TopMetal2", 3135.76, 1482.68],
    ["TopMetal2", 20.16, 1542.68], ["TopMetal2", 3135.76, 1542.68],
    ["TopMetal2", 20.16, 1602.68], ["TopMetal2", 3135.76, 1602.68],
    ["TopMetal2", 20.16, 1662.68], ["TopMetal2", 3135.76, 1662.68],
    ["TopMetal2", 20.16, 1722.68], ["TopMetal2", 3135.76, 1722.68],
    ["TopMetal2", 20.16, 1782.68], ["TopMetal2", 3135.76, 1782.68],
    ["TopMetal2", 20.16, 1842.68], ["TopMetal2", 3135.76, 1842.68],
    ["TopMetal2", 20.16, 1902.68], ["TopMetal2", 3135.76, 1902.68],
    ["TopMetal2", 20.16, 1962.68], ["TopMetal2", 3135.76, 1962.68],
    ["TopMetal2", 20.16, 2022.68], ["TopMetal2", 3135.76, 2022.68],
]
# end feed points

# The kit's extra DRC rules on the 10.4 mm2 top took over 45 minutes without
# finishing, so the top runs the main rules, as a release of this size does.
[decks]
extra_rules = false
