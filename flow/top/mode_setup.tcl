# slc_top setup repair in each mode

# Repair only where a mode misses the margin
# The repair otherwise also sizes and buffers paths that meet the margin, for
# a few picoseconds more.
foreach level {0 1} {
    set_case_analysis $level [get_ports $::env(SLC_TEST_PORTS)]
    set slack [sta::worst_slack -max]
    puts [format "mode_setup: test ports at %d, worst setup slack %.3f ns" $level $slack]
    if {$slack < $::env(SETUP_SLACK_MARGIN)} {
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    }
    unset_case_analysis [get_ports $::env(SLC_TEST_PORTS)]
}
