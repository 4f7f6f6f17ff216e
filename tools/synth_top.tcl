# Synthesis of the top level

# Take the settings from the make include
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)
set sdc $::env(SYNTH_SDC)
set part_lib $::env(SYNTH_PART_LIB)
set part_lef $::env(SYNTH_PART_LEF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir

puts "synth_top: $top from [llength $sources] files into $out_dir"
set_thread_count 4

# Read the slow corner, cells first for the units
# slc_part comes in as a macro from its timing view, so the partitions stay
# black boxes. Scan flops are barred here and swapped in after the floorplan.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
    $part_lib

# Read the technology and macro outlines for wire estimates
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef \
    $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
    $part_lef

# Tie cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and link the RTL with the partition as a box
read_rtl -top $top -include rtl -blackbox slc_part {*}$sources
link_design $top

# Keep the clock gates, also those that are always enabled
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth_top: [llength $gates] clock gates kept"

# Constrain at the functional clocks
read_sdc -read_dir /opt/signoff $sdc

# Stop when the constraints made no clock
# gatesyn reports an SDC line that it cannot run as warning SDC-002 and goes
# on, so constraints that stopped on their missing grade would pass unseen.
if {[llength [all_clocks]] == 0} {
    puts "synth_top: FAIL, $sdc created no clock"
    exit 1
}

# Build
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v
puts "synth_top: wrote $out_dir/$top.v"
