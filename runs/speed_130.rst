The 130 MHz work
================

Release 2.0 lays the design out once, at 130 MHz (``core_clk`` at
7.692 ns), and signs that layout off at both grades. This record gives the
starting point, each change with the report that called for it, and the
figures before and after. The release run itself is in the run record
Release 2.0.

Starting point
--------------

The merged sources (commit ``6898d7e``, release 1.2's function in ``rtl/``)
were laid out with release 1.1's flow and constraints, the core period edited
to 7.692 ns in the layout constraints alone. ``flow/common/path_classes.tcl``
(``make part-path-classes``, ``make top-path-classes``) then sorted the worst
path of every endpoint within 2 ns of failing into classes, at the slow
corner. The placement is read with ideal clocks and the placement's wire
estimate, the global routes with the tree built and the flow's repairs done.
The layout view keeps the layout constraints, in which ``scan_en`` and
``test_mode`` are free and timed at the functional clock. The functional view
holds both low, as the functional mode does.

Partition, worst slack in ns:

=========================  =========  ==========  ==============
Class                      Placement  Global      Worst endpoint
                                      route
=========================  =========  ==========  ==============
Reset release              above 2    above 2
SRAM reads                 +0.074     +0.017      ``u_sample_buffer.u_buffer0.rdata[27]``
Buffer trees               +0.377     +1.003      ``u_detector.g_sum[6].sum[42]``
Data paths                 +0.329     +0.289      ``u_weight_engine.u_lane_real.part_low[22]``
Ports                      above 2    +1.711      ``scan_out[1]``
``scan_en`` (layout view)  +0.422     +0.920      ``SCE`` pins, ``RESET_B`` through the
                                                  test multiplexers
=========================  =========  ==========  ==============

Top, worst slack in ns:

===========================================  =========  ==========  ==============
Class                                        Placement  Global      Worst endpoint
                                                        route
===========================================  =========  ==========  ==============
Reset release                                +1.710     +1.548      ``u_config.active[65]``,
                                                                    ``u_spine0.part_sch_slot``
SRAM reads                                   +0.046     +0.209      ``u_aux_path.u_buffer.rdata[22]``
Partition boundary                           -1.238     +0.841      ``u_part2/scan_out[0]`` to ``scan_out[8]``
Ports                                        -0.415     +0.562      ``out_ready`` to ``u_output_merge``
Buffer trees                                 -0.208     +0.844      ``u_config.active[31]``, the frame
                                                                    FIFO's row enables
Data paths                                   +0.082     +0.521      ``u_aux_cov``
``scan_en`` and ``test_mode`` (layout view)  -4.266     -4.743      ``test_mode`` to ``RESET_B`` through
                                                                    the test multiplexers
===========================================  =========  ==========  ==============

The reset release, which limited release 1.1 at 115 MHz before its repairs,
kept more than 1.5 ns at both stages. The paths that missed were the test
inputs' paths in the layout view (which neither mode has), the functional
``scan_out`` path from ``u_part2``'s chain tail to the top's port, and the
``out_ready`` port. Behind the tree, the top's worst functional path on the
global routes was again ``u_part2/scan_out[0]`` to ``scan_out[8]`` (-0.47 ns
before the repair at global route), and the repair closed that near miss by
adding buffers on the tree's leaves.

The first detailed route of this starting point was killed by the machine at
47.5 GB in the top's trunk reroute. Ten leaf nets had become trunks through
those repair buffers, 63 of their shapes were off the grade's trunk rule, and
each round of the reroute after the first grew the router by about 11 GB.

Changes
-------

Each change below names the report or run that called for it.

Partition SRAMs
    The two 512x32 sample-buffer macros stand in opposite north corners and
    shared one set of address, data and write registers, whose nets took four
    slew buffers each (run record Release 1.1, Where the layout spent cells).
    Each macro now has its own set, placed at its pins
    (``rtl/part/slc_sample_buffer.v``). The read registers already sat at the
    data pins, with no wire delay on the read path. Behind the tree, each
    SRAM hung on a one-load leaf of ``sg13g2_buf_1`` or ``_2``, and the read
    delay grows with the clock pin's slew, so the step
    ``flow/common/sram_clock.tcl`` sizes each such leaf up to
    ``sg13g2_buf_8`` at both levels. On the partition's final layout the
    worst read path went from +0.01 to +0.06 ns in the flow's own report.

Partition scan outputs
    The partition's chains are columns, and each chain's tail came from its
    own column, up to 0.8 mm from the scan output pins in the middle of the
    north edge. In the functional mode ``scan_out`` is timed like any output
    of the top (3.5 ns outside), and the path from ``u_part2``'s tail to
    ``scan_out[8]`` missed by 0.71 ns on the routed top, 3.95 ns of it inside
    the partition. Each tail is now the flop with a reset nearest its scan
    output pin, from any chain (``flow/common/scan_stitch.tcl``). The
    partition's slowest ``scan_out`` arc in its slow view fell from 2.69 to
    1.66 ns (``scan_out[0]``), and the chains hold 1,303 to 1,306 flops.

Partition outline
    Release 1.2's change and the SRAMs' own registers made the utilization
    target grow the outline to 929.88 um, and the first whole 130 MHz run
    failed the die-area goal (1,580,500 against 1,568,000 um2). The height is
    now held at release 1.0's 922.32 um, 54.3% utilized at the floorplan.

Top repairs and trunks
    The setup repair's last pass closed near misses by adding buffers on
    clock leaves, which turned 10 leaf nets into trunks off the grade's rule.
    The top's repairs now leave that pass out (``flow/common/mode_setup.tcl``),
    and the trunk reroute runs three rounds at most, since each round after
    the first grew the router by about 11 GB. The shift mode's repairs hold
    both reset pins high, as the shift constraints do (DR-20), so the path
    from ``core_rst_n`` through the test multiplexers gets no setup buffers.

Clock ports and the top's tree
    The tree builder drove ``link_clk``'s 11 first-level buffers straight
    from the port, over the fanout limit of 8 (the electrical check of the
    first ``slc_top_130`` run). ``flow/common/clock_port_fanout.tcl`` splits
    such a port's loads over buffers of its own. The partitions' clock pins
    now leave the register tree for a small tree of their own, which the run
    record Top clock tree finds was why release 1.1's register tree was
    0.5 ns longer than release 1.0's. At 130 MHz the registers' mean arrival
    fell from 2.69 to 2.18 ns, and on the routed top the worst setup in
    ``slc_top_130``'s slack check rose from +0.095 to +0.203 ns, with hold
    at +0.030 and +0.015 ns.

Repair on the extracted routes
    The first release run (commit ``9fa6aa6``) read the hand-off back at
    -0.048 ns setup on one top path, ``u_aux_cov.real_average[0]`` to
    ``u_aux_cov.ram_wdata[31]``, which sign-off read at +0.080 ns. The
    hand-off's parasitics come from the kit's slow corner rules, and the
    repair on the extracted routes times the routes as sign-off does, with a
    margin of 0.05 ns. A margin of 0.20 ns alone changed nothing (-0.050 ns),
    because the repair goes by its worst end, the top's ``scan_out`` ports,
    which read worse on those parasitics than at sign-off and which it cannot
    mend. With those ports left out of that repair
    (``flow/common/route_eco.tcl``, ``SLC_ECO_SKIP_PORTS``) and the margin at
    0.20 ns, 36 cells were sized up and the read-back gave +0.195 ns.

Reset release
    Release 1.1 found every worst path before repair in the reset
    distribution. Each top unit, each spine bank and the partitions' path now
    have a release stage behind the one synchronizer (run record Reset
    release stages). At 130 MHz the reset release was not among the worst
    paths at any stage of the starting point, so the stages shorten nets
    rather than close a miss.

The sample path, the weight step's loop and the schedule are unchanged: no
path of either level needed a pipeline stage. The latency stays 5,656 cycles.
