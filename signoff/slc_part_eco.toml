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
    "_24097_",
    "_24098_",
    "_24099_",
    "_24100_",
    "_24101_",
    "_24102_",
    "_24103_",
    "_24104_",
    "_24105_",
    "_24106_",
    "_24107_",
    "_24108_",
    "_24109_",
    "_24110_",
    "_24111_",
    "_24112_",
    "_24113_",
    "_24114_",
    "_24115_",
    "_24116_",
    "_24117_",
    "_24118_",
    "_24119_",
    "_24120_",
    "_24121_",
    "_24122_",
    "_24123_",
    "_24124_",
    "_24125_",
    "_24126_",
    "_24127_",
    "_24128_",
    "_24129_",
    "_24130_",
    "_24131_",
    "_24132_",
    "_24133_",
    "_24134_",
    "_24135_",
    "_24136_",
    "_24137_",
    "_24138_",
    "_24139_",
    "_24140_",
    "_24141_",
    "_24142_",
    "_24143_",
    "_24144_",
    "_24145_",
    "_24146_",
    "_24147_",
    "_24148_",
    "_24149_",
    "_24150_",
    "_24151_",
    "_24152_",
    "_24153_",
    "_24154_",
    "_24155_",
    "_24156_",
    "_24157_",
    "_24158_",
    "_24159_",
    "_24160_",
    "_24161_",
    "_24162_",
    "_24163_",
    "_24164_",
    "_24165_",
    "_24166_",
    "_24167_",
    "_24168_",
    "_24169_",
    "_24170_",
    "_24171_",
    "_24172_",
    "_24173_",
    "_24174_",
    "_24175_",
    "_24176_",
    "_24177_",
    "_24178_",
    "_24179_",
    "_24180_",
    "_24181_",
    "_24182_",
    "_24183_",
    "_24184_",
    "_24185_",
    "_24186_",
    "_24189_",
    "_24190_",
    "_24191_",
    "_24232_",
    "_24236_",
    "_24238_",
    "_24239_",
    "_36870_",
    "_36871_",
    "_36872_",
    "_36873_",
    "_36874_",
    "_36875_",
    "_36876_",
    "_36877_",
    "_36878_",
    "_36879_",
    "_36880_",
    "_37542_",
    "_37543_",
    "_37548_",
    "_37549_",
    "_37551_",
    "_37552_",
    "_37553_",
    "_37554_",
    "_37555_",
    "_37556_",
    "_37557_",
    "_37558_",
    "_37559_",
    "_37560_",
    "_37561_",
    "_37562_",
    "_37563_",
    "_37564_",
    "_37566_",
    "_37567_",
    "_37568_",
    "_37569_",
    "_37570_",
    "_37571_",
    "_37572_",
    "_37573_",
    "_37574_",
    "_37575_",
    "_37576_",
    "_37577_",
    "_37578_",
    "_37579_",
    "_37580_",
    "_37581_",
    "_37582_",
    "_37584_",
    "_37585_",
    "_37586_",
    "_37587_",
    "_37588_",
    "_37590_",
    "_37591_",
    "_37592_",
    "_37593_",
    "_37594_",
    "_37595_",
    "_37596_",
    "_37597_",
    "_37598_",
    "_37599_",
    "_37600_",
    "_37601_",
    "_37602_",
    "_37603_",
    "_37604_",
    "_37605_",
    "_37606_",
    "_37607_",
    "_37608_",
    "_37610_",
    "_37611_",
    "_37612_",
    "_37613_",
    "_37614_",
    "_37615_",
    "_37616_",
    "_37617_",
    "_37618_",
    "_37619_",
    "_37620_",
    "_37621_",
    "_37622_",
    "_37623_",
    "_37624_",
    "_37625_",
    "_37626_",
    "_37627_",
    "_37628_",
    "_37630_",
    "_37633_",
    "_37634_",
    "_37635_",
    "_37636_",
    "_37637_",
    "_37638_",
    "_37639_",
    "_37640_",
    "_37641_",
    "_37642_",
    "_37643_",
    "_37644_",
    "_37645_",
    "_37646_",
    "_37647_",
    "_37648_",
    "_37649_",
    "_37650_",
    "_37651_",
    "_37652_",
    "_37653_",
    "_37654_",
    "_37655_",
    "_37656_",
    "_37657_",
    "_37658_",
    "_37659_",
    "_37660_",
    "_37661_",
    "_37662_",
    "_37663_",
    "_37664_",
    "_37665_",
    "_37666_",
    "_37667_",
    "_37668_",
    "_37669_",
    "_37670_",
    "_37671_",
    "_37672_",
    "_37673_",
    "_37674_",
    "_37675_",
    "_37676_",
    "_37677_",
    "_37678_",
    "_37679_",
    "_37680_",
    "_37681_",
    "_37682_",
    "_37683_",
    "_37684_",
    "_37685_",
    "_37686_",
    "_37687_",
    "_37688_",
    "_37689_",
    "_37690_",
    "_37691_",
    "_37692_",
    "_37693_",
    "_37694_",
    "_37695_",
    "_37696_",
    "_37698_",
    "_37699_",
    "_37700_",
    "_37701_",
    "_37702_",
    "_37703_",
    "_37704_",
    "_37705_",
    "_37706_",
    "_37707_",
    "_37708_",
    "_37709_",
    "_37710_",
    "_37711_",
    "_37712_",
    "_37713_",
    "_37714_",
    "_37715_",
    "_37716_",
    "_37717_",
    "_37718_",
    "_37719_",
    "_37720_",
    "_37721_",
    "_37722_",
    "_37723_",
    "_37724_",
    "_37725_",
    "_37726_",
    "_37727_",
    "_37728_",
    "_37729_",
    "_37730_",
    "_37731_",
    "_37732_",
    "_37733_",
    "_37734_",
    "_37735_",
    "_37736_",
    "_37737_",
    "_37738_",
    "_37739_",
    "_37740_",
    "_37741_",
    "_37742_",
    "_37743_",
    "_37744_",
    "_37745_",
    "_37746_",
    "_37747_",
    "_37748_",
    "_37749_",
    "_37750_",
    "_37751_",
    "_37752_",
    "_37753_",
    "_37754_",
    "_37755_",
    "_37756_",
    "_37757_",
    "_37758_",
    "_37759_",
    "_37760_",
    "_37761_",
    "_37762_",
    "_37763_",
    "_37764_",
    "_37765_",
    "_37766_",
    "_37767_",
    "_37768_",
    "_37769_",
    "_37770_",
    "_37771_",
    "_37773_",
    "_37774_",
    "_37775_",
    "_37776_",
    "_37777_",
    "_37778_",
    "_37779_",
    "_37780_",
    "_37781_",
    "_37782_",
    "_37783_",
    "_37784_",
    "_37785_",
    "_37786_",
    "_37787_",
    "_37788_",
    "_37790_",
    "_37791_",
    "_37792_",
    "_37793_",
    "_37794_",
    "_37795_",
    "_37796_",
    "_37797_",
    "_37798_",
    "_37799_",
    "_37800_",
    "_37801_",
    "_37802_",
    "_37803_",
    "_37805_",
    "_37806_",
    "_37807_",
    "_37808_",
    "_37809_",
    "_37810_",
    "_37811_",
    "_37812_",
    "_37813_",
    "_37814_",
    "_37815_",
    "_37816_",
    "_37817_",
    "_37818_",
    "_37819_",
    "_37820_",
    "_37821_",
    "_37822_",
    "_37823_",
    "_37824_",
    "_37825_",
    "_37826_",
    "_37827_",
    "_37828_",
    "_37829_",
    "_37830_",
    "_37831_",
    "_37832_",
    "_37833_",
    "_37834_",
    "_37835_",
    "_37836_",
    "_37837_",
    "_37838_",
    "_37839_",
    "_37840_",
    "_37841_",
    "_37842_",
    "_37843_",
    "_37844_",
    "_37845_",
    "_37846_",
    "_37847_",
    "_37848_",
    "_37849_",
    "_37850_",
    "_37851_",
    "_37852_",
    "_37853_",
    "_37854_",
    "_37855_",
    "_37856_",
    "_37857_",
    "_37859_",
    "_37860_",
    "_37861_",
    "_37862_",
    "_37863_",
    "_37864_",
    "_37865_",
    "_37866_",
    "_37867_",
    "_37868_",
    "_37869_",
    "_37870_",
    "_37871_",
    "_37872_",
    "_37873_",
    "_37874_",
    "_37974_",
    "_37975_",
    "_37976_",
    "_37977_",
    "_37978_",
    "_37979_",
    "_37980_",
    "_37981_",
    "_37982_",
    "_37983_",
    "_37984_",
    "_37985_",
    "_37986_",
    "_37987_",
    "_37988_",
    "_37989_",
    "_37990_",
    "_37991_",
    "_37992_",
    "_37993_",
    "_37994_",
    "_37995_",
    "_37996_",
    "_37997_",
    "_37998_",
    "_37999_",
    "_38000_",
    "_38001_",
    "_38002_",
    "_38003_",
    "_38004_",
    "_38005_",
    "_38006_",
    "_38007_",
    "_38008_",
    "_38009_",
    "_38010_",
    "_38011_",
    "_38012_",
    "_38013_",
    "_38014_",
    "_38015_",
    "_38016_",
    "_38017_",
    "_38018_",
    "_38019_",
    "_38020_",
    "_38021_",
    "_38022_",
    "_38023_",
    "_38024_",
    "_38025_",
    "_38026_",
    "_38027_",
    "_38028_",
    "_38029_",
    "_38030_",
    "_38032_",
    "_38033_",
    "_38034_",
    "_38035_",
    "_38036_",
    "_38037_",
    "_38038_",
    "_38039_",
    "_38040_",
    "_38041_",
    "_38042_",
    "_38043_",
    "_38044_",
    "_38045_",
    "_38046_",
    "_38047_",
    "_38048_",
    "_38050_",
    "_38051_",
    "_38052_",
    "_38053_",
    "_38054_",
    "_38055_",
    "_38056_",
    "_38057_",
    "_38058_",
    "_38059_",
    "_38060_",
    "_38061_",
    "_38062_",
    "_38063_",
    "_38064_",
    "_38066_",
    "_38067_",
    "_38068_",
    "_38069_",
    "_38070_",
    "_38071_",
    "_38072_",
    "_38073_",
    "_38074_",
    "_38075_",
    "_38076_",
    "_38077_",
    "_38078_",
    "_38079_",
    "_38080_",
    "_38081_",
    "_38082_",
    "_38085_",
    "_38086_",
    "_38087_",
    "_38088_",
    "_38089_",
    "_38090_",
    "_38091_",
    "_38092_",
    "_38094_",
    "_38095_",
    "_38096_",
    "_38097_",
    "_38098_",
    "_38099_",
    "_38100_",
    "_38101_",
    "_38102_",
    "_38103_",
    "_38104_",
    "_38105_",
    "_38106_",
    "_38107_",
    "_38108_",
    "_38109_",
    "_38110_",
    "_38111_",
    "_38112_",
    "_38113_",
    "_38114_",
    "_38115_",
    "_38116_",
    "_38117_",
    "_38118_",
    "_38119_",
    "_38120_",
    "_38125_",
    "_38126_",
    "_38127_",
    "_38128_",
    "_38129_",
    "_38130_",
    "_38131_",
    "_38132_",
    "_38133_",
    "_38134_",
    "_38135_",
    "_38136_",
    "_38137_",
    "_38138_",
    "_38139_",
    "_38140_",
    "_38141_",
    "_38142_",
    "_38143_",
    "_38144_",
    "_38145_",
    "_38146_",
    "_38147_",
    "_38148_",
    "_38149_",
    "_38150_",
    "_38151_",
    "_38152_",
    "_38153_",
    "_38154_",
    "_38155_",
    "_38156_",
    "_38157_",
    "_38158_",
    "_38159_",
    "_38160_",
    "_38161_",
    "_38162_",
    "_38163_",
    "_38164_",
    "_38165_",
    "_38166_",
    "_38167_",
    "_38168_",
    "_38169_",
    "_38170_",
    "_38171_",
    "_38172_",
    "_38173_",
    "_38174_",
    "_38175_",
    "_38176_",
    "_38177_",
    "_38178_",
    "_38179_",
    "_38180_",
    "_38181_",
    "_38182_",
    "_38183_",
    "_38184_",
    "_38185_",
    "_38186_",
    "_38187_",
    "_38188_",
    "_38189_",
    "_38190_",
    "_38191_",
    "_38192_",
    "_38193_",
    "_38194_",
    "_38195_",
    "_38196_",
    "_38197_",
    "_38198_",
    "_38199_",
    "_38200_",
    "_38201_",
    "_38202_",
    "_38203_",
    "_38204_",
    "_38205_",
    "_38206_",
    "_38207_",
    "_38208_",
    "_38209_",
    "_38210_",
    "_38211_",
    "_38212_",
    "_38213_",
    "_38214_",
    "_38215_",
    "_38216_",
    "_38217_",
    "_38218_",
    "_38219_",
    "_38220_",
    "_38221_",
    "_38222_",
    "_38224_",
    "_38225_",
    "_38226_",
    "_38227_",
    "_38228_",
    "_38229_",
    "_38230_",
    "_38231_",
    "_38232_",
    "_38233_",
    "_38234_",
    "_38235_",
    "_38236_",
    "_38237_",
    "_38238_",
    "_38239_",
    "_38240_",
    "_38241_",
    "_38242_",
    "_38243_",
    "_38244_",
    "_38245_",
    "_38246_",
    "_38247_",
    "_38248_",
    "_38249_",
    "_38250_",
    "_38251_",
    "_38252_",
    "_38253_",
    "_38254_",
    "_38255_",
    "_38256_",
    "_38257_",
    "_38258_",
    "_38259_",
    "_38260_",
    "_38261_",
    "_38262_",
    "_38263_",
    "_38264_",
    "_38265_",
    "_38266_",
    "_38267_",
    "_38268_",
    "_38269_",
    "_38270_",
    "_38271_",
    "_38272_",
    "_38273_",
    "_38274_",
    "_38275_",
    "_38276_",
    "_38277_",
    "_38278_",
    "_38279_",
    "_38280_",
    "_38281_",
    "_38282_",
    "_38283_",
    "_38284_",
    "_38285_",
    "_38286_",
    "_38287_",
    "_38288_",
    "_38289_",
    "_38290_",
    "_38291_",
    "_38292_",
    "_38293_",
    "_38294_",
    "_38295_",
    "_38296_",
    "_38297_",
    "_38298_",
    "_38299_",
    "_38300_",
    "_38301_",
    "_38302_",
    "_38303_",
    "_38304_",
    "_38305_",
    "_38306_",
    "_38307_",
    "_38308_",
    "_38309_",
    "_38310_",
    "_38311_",
    "_38312_",
    "_38313_",
    "_38314_",
    "_38315_",
    "_38316_",
    "_38317_",
    "_38318_",
    "_38319_",
    "_38320_",
    "_38321_",
    "_38322_",
    "_38323_",
    "_38324_",
    "_38325_",
    "_38326_",
    "_38327_",
    "_38328_",
    "_38329_",
    "_38330_",
    "_38331_",
    "_38332_",
    "_38333_",
    "_38334_",
    "_38335_",
    "_38336_",
    "_38337_",
    "_38338_",
    "_38339_",
    "_38340_",
    "_38341_",
    "_38342_",
    "_38343_",
    "_38344_",
    "_38345_",
    "_38346_",
    "_38347_",
    "_38348_",
    "_38349_",
    "_38350_",
    "_38351_",
    "_38352_",
    "_38353_",
    "_38354_",
    "_38355_",
    "_38356_",
    "_38357_",
    "_38358_",
    "_38359_",
    "_38360_",
    "_38361_",
    "_38362_",
    "_38363_",
    "_38364_",
    "_38365_",
    "_38366_",
    "_38367_",
    "_38368_",
    "_38369_",
    "_38370_",
    "_38371_",
    "_38372_",
    "_38373_",
    "_38374_",
    "_38375_",
    "_38376_",
    "_38377_",
    "_38378_",
    "_38379_",
    "_38380_",
    "_38381_",
    "_38382_",
    "_38383_",
    "_38384_",
    "_38385_",
    "_38386_",
    "_38387_",
    "_38388_",
    "_38389_",
    "_38390_",
    "_38391_",
    "_38392_",
    "_38393_",
    "_38394_",
    "_38395_",
    "_38396_",
    "_38397_",
    "_38398_",
    "_38399_",
    "_38400_",
    "_38401_",
    "_38402_",
    "_38403_",
    "_38404_",
    "_38405_",
    "_38406_",
    "_38407_",
    "_38408_",
    "_38409_",
    "_38410_",
    "_38411_",
    "_38412_",
    "_38413_",
    "_38414_",
    "_38415_",
    "_38416_",
    "_38417_",
    "_38418_",
    "_38419_",
    "_38420_",
    "_38421_",
    "_38422_",
    "_38423_",
    "_38424_",
    "_38425_",
    "_38426_",
    "_38427_",
    "_38428_",
    "_38429_",
    "_38430_",
    "_38431_",
    "_38432_",
    "_38433_",
    "_38434_",
    "_38435_",
    "_38436_",
    "_38437_",
    "_38438_",
    "_38439_",
    "_38440_",
    "_38441_",
    "_38442_",
    "_38443_",
    "_38444_",
    "_38445_",
    "_38446_",
    "_38447_",
    "_38448_",
    "_38449_",
    "_38450_",
    "_38451_",
    "_38452_",
    "_38453_",
    "_38454_",
    "_38455_",
    "_38456_",
    "_38457_",
    "_38458_",
    "_38459_",
    "_38460_",
    "_38461_",
    "_38462_",
    "_38463_",
    "_38464_",
    "_38465_",
    "_38466_",
    "_38467_",
    "_38468_",
    "_38469_",
    "_38470_",
    "_38471_",
    "_38472_",
    "_38473_",
    "_38474_",
    "_38475_",
    "_38476_",
    "_38477_",
    "_38478_",
    "_38479_",
    "_38482_",
    "_38483_",
    "_38484_",
    "_38485_",
    "_38486_",
    "_38487_",
    "_38488_",
    "_38489_",
    "_38490_",
    "_38491_",
    "_38492_",
    "_38493_",
    "_38494_",
    "_38495_",
    "_38496_",
    "_38497_",
    "_38498_",
    "_38499_",
    "_38500_",
    "_38501_",
    "_38502_",
    "_38503_",
    "_38504_",
    "_38507_",
    "_38508_",
    "_38509_",
    "_38510_",
    "_38511_",
    "_38512_",
    "_38513_",
    "_38514_",
    "_38515_",
    "_38516_",
    "_38517_",
    "_38518_",
    "_38519_",
    "_38520_",
    "_38521_",
    "_38522_",
    "_38523_",
    "_38524_",
    "_38525_",
    "_38526_",
    "_38527_",
    "_38528_",
    "_38529_",
    "_38530_",
    "_38531_",
    "_38532_",
    "_38533_",
    "_38534_",
    "_38535_",
    "_38536_",
    "_38537_",
    "_38538_",
    "_38539_",
    "_38540_",
    "_38541_",
    "_38542_",
    "_38543_",
    "_38544_",
    "_38545_",
    "_38546_",
    "_38547_",
    "_38552_",
    "_38553_",
    "_38554_",
    "_38555_",
    "_38556_",
    "_38557_",
    "_38558_",
    "_38559_",
    "_38560_",
    "_38561_",
    "_38562_",
    "_38563_",
    "_38564_",
    "_38565_",
    "_38566_",
    "_38567_",
    "_38568_",
    "_38569_",
    "_38570_",
    "_38571_",
    "fanout31554",
    "fanout31822",
    "fanout32001",
    "fanout32190",
    "fanout32372",
    "fanout32451",
    "fanout32457",
    "fanout32461",
    "rebuffer34375",
    "rebuffer34376",
    "rebuffer34526",
    "rebuffer34527",
    "rebuffer34820",
    "rebuffer34821",
    "rebuffer34822",
    "rebuffer34823",
    "rebuffer34824",
    "rebuffer34863",
    "rebuffer34864",
    "rebuffer34865",
    "rebuffer34866",
    "rebuffer34867",
    "rebuffer34874",
    "rebuffer34875",
    "rebuffer34876",
    "rebuffer34877",
    "rebuffer34878",
    "rebuffer34879",
    "remap34746",
    "remap34747",
    "remap34795",
    "remap34796",
    "remap34805",
    "remap34806",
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
