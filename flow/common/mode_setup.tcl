# Setup repair in each mode

# Repair only where a mode misses the margin
# The layout's constraints leave the test ports free, so that shift paths get
# their hold repair, and time scan_en and test_mode paths at the functional
# clock, which neither mode has. Where SLC_TEST_PORTS names the ports, setup
# is judged with them held low and then high, as in the functional and the
# shift mode. The repair otherwise also sizes and buffers paths that meet the
# margin, for a few picoseconds more.
#
# The repair's last pass may close a near miss by adding buffers on the
# tree's leaves. At 130 MHz that turned 10 leaf nets into trunks off the
# grade's rule, which the trunk reroute could not mend, so it is left out.
set levels {none}
if {[info exists ::env(SLC_TEST_PORTS)]} {
    set levels {0 1}
}
# In the shift mode the tester holds the resets inactive, and so do the
# shift constraints by case analysis, so where SLC_SHIFT_RESETS names the
# reset pins they are held high with the test ports. The path from a reset pin
# through the test multiplexers to every register then needs no buffers.
set shift_resets {}
if {[info exists ::env(SLC_SHIFT_RESETS)]} {
    set shift_resets [get_ports $::env(SLC_SHIFT_RESETS)]
}
foreach level $levels {
    if {$level ne "none"} {
        set_case_analysis $level [get_ports $::env(SLC_TEST_PORTS)]
    }
    if {$level eq "1" && [llength $shift_resets]} {
        set_case_analysis 1 $shift_resets
    }
    set slack [sta::worst_slack -max]
    puts [format "mode_setup: test ports at %s, worst setup slack %.3f ns, margin %.3f ns" \
        $level $slack $::slc_setup_margin]
    if {$slack < $::slc_setup_margin} {
        repair_timing -setup -setup_margin $::slc_setup_margin -skip_last_gasp
    }
    if {$level ne "none"} {
        unset_case_analysis [get_ports $::env(SLC_TEST_PORTS)]
    }
    if {$level eq "1" && [llength $shift_resets]} {
        unset_case_analysis $shift_resets
    }
}
