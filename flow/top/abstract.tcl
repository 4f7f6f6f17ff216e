# slc_part abstract for the top

# Take the corner of this session
# Each session writes one corner's view, because with several corners loaded
# every view takes the slow clock-to-output.
set corner $::env(TOP_CORNER)
set out_dir $::env(TOP_PART_DIR)
puts "abstract: $corner view of $::env(TOP_PART_DB)"

# Read the corner's cells and SRAMs, then the placed partition
foreach lib $::env(TOP_CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(TOP_PART_DB)

# Read the partition's constraints without the port drivers
# The drivers name the slow cells and would put a driving cell's delay into
# every arc of the view.
set sdc_in [open $::env(TOP_PART_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $out_dir/slc_part_$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out
read_sdc $sdc_file

# Estimate wires from the placement
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the LEF once
write_timing_model -library_name slc_part_$corner -cell_name slc_part $out_dir/slc_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/slc_part.lef
}
puts "abstract: wrote the $corner view into $out_dir"
