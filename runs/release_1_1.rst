Release 1.1
===========

Release 1.1 was built from a clean checkout of commit ``f788a09`` with an
empty build folder, in one run of::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run rebuilt the partition and the top to GDS, signed off each level under
the sign-off command's release bars, ran the project checks and built the
hand-off views. It took 35 minutes. Both levels gave SIGNOFF PASS, every project check passed and the hand-off target passed. A second clean run of
the same kind at commit ``bf43157``, which adds only documents and the
wording of the pending rows, gave the same verdicts and the same placed cells,
slack and power at both levels in 36 minutes.

Release 1.1 recovers the area and power that the layout's repairs spent
beyond what sign-off needs. The RTL, the testbench and the outlines are those
of release 1.0 (commit ``14865ac``, run record Release 1.0).

Sign-off of both levels
-----------------------

====================  ================  ================  ===============  ===============
Check                 ``slc_part`` 1.0  ``slc_part`` 1.1  ``slc_top`` 1.0  ``slc_top`` 1.1
====================  ================  ================  ===============  ===============
Verdict               PASS, 30 checks   PASS, 30 checks   PASS, 31 checks  PASS, 31 checks
Setup, worst          +0.910 ns         +0.527 ns         +0.388 ns        +0.238 ns
Hold, worst           +0.081 ns         +0.044 ns         +0.080 ns        +0.014 ns
Power, typical        22.50 mW          22.42 mW          107.68 mW        107.60 mW
Own power of the top                                      17.69 mW         17.90 mW
Static drop, worst    0.039%            0.051%            0.045%           0.167%
Utilization           53.6%             53.4%             68.0%            67.6%
Placed cells          30,961            30,750            36,933           31,699
Cell area             569,834 um2       566,394 um2       814,497 um2      770,374 um2
Wire length           1.628 m           1.594 m           4.116 m          3.771 m
====================  ================  ================  ===============  ===============

The top's drop of release 1.1 is that of the straps fed at their two ends
only, which the integration guide allows (run record Top IR drop with the
straps fed at their ends). Release 1.0 fed every strap along its length.

Lines from the partition's run::

    PASS  antenna      1 of 1 items passed, 65 s
    PASS  drc          3 of 3 items passed, 382 s
    PASS  ir           2 of 2 items passed, 414 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lines from the top's run::

    PASS  antenna      1 of 1 items passed, 92 s
    PASS  lvs          12 of 12 items passed, 618 s
    PASS  ir           2 of 2 items passed, 690 s
            note: static, with ideal supplies: VDD at the 68 points of power.sources; VSS at the 68 points of power.sources
    PASS  drc          3 of 3 items passed, 791 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS slc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels ran with the three rows of signoff/pending, which name the missed
targets of this release and no check of the sign-off command.

Project checks
--------------

=========================  ===================================================
Check                      Result
=========================  ===================================================
Partition floorplan        Pass: 53.4% utilization, 4 chains over all 5,163
                           scan flops
Clock-path slew            Pass: at most 0.285 ns partition and 0.335 ns top,
                           slow corner, against 0.6 ns
Trunk report               Pass: 315 partition and 607 top trunk nets, none
                           off the rule, none too close
Top floorplan              Pass: plain channel 29.76 um, TopMetal2 lines
                           10.0 um apart
Flat timing                Pass: setup +0.236 ns, hold +0.014 ns
Scan shift                 Pass: 4 partition chains and 21 top chains
Known outputs after reset  Pass: RTL and both final netlists
=========================  ===================================================

Hand-off
--------

``make handoff`` wrote 39 files into build/handoff with a manifest of commit
``f788a098e965b8b83b94704c826be8ac273df312`` and read every view back, with
the mode constraints written without the sign-off command's helper. The
read-back timed each netlist with its own corner-extracted SPEF::

    read_views: slc_part func slow setup +0.363 ns, hold +0.144 ns
    read_views: slc_part func fast setup +3.745 ns, hold +0.040 ns
    read_views: slc_top func slow setup +0.116 ns, hold +0.083 ns
    read_views: slc_top func fast setup +3.343 ns, hold +0.041 ns

Targets of release 1.1
----------------------

================================================  =====================  =====================  =======
Target                                            1.0                    1.1                    State
================================================  =====================  =====================  =======
``slc_part`` placed cells, 29,000 at most         30,961                 30,750                 pending
``slc_top`` placed cells, 31,000 at most          36,933                 31,699                 pending
``slc_part`` power, lower                         22.50 mW               22.42 mW               met
``slc_top`` own power, lower                      17.69 mW               17.90 mW               pending
Setup and hold at sign-off, both levels and flat  met                    met                    met
Hand-off read-back, corner-extracted, 0 or more   +0.227 ns (top setup)  +0.116 ns (top setup)  met
Every other check of release 1.0                  met                    met                    met
================================================  =====================  =====================  =======

Cells by kind
-------------

Counted by ``make breakdown`` on this run's final databases, beside release
1.0's (run record Cell breakdown). "fanout" holds the fanout, slew and
capacitance buffers of ``repair_design``, "rebuffer" the setup repair's.

==========  ==========  ==========  ==========  ==========
Kind        slc_part    slc_part    slc_top     slc_top
            1.0         1.1         1.0         1.1
==========  ==========  ==========  ==========  ==========
rebuffer         3,186         827       6,886       1,715
remap              179          89          11          19
hold               547         520       3,587         526
fanout             505       2,551       1,208       5,485
port               318         318         177         191
clock              971         962       1,737       1,671
diode              249         249       1,279           0
tie              1,386       1,407       1,514       1,500
register         5,163       5,163       8,556       8,556
logic           18,457      18,664      11,978      12,036
total           30,961      30,750      36,933      31,699
==========  ==========  ==========  ==========  ==========

Synthesis gives the same 25,233 cells for the partition as in release 1.0,
and 22,122 for the top against 22,132, because the top synthesizes against
the partition's new timing views.

Partition, by stage:

====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======  ======
Stage                 rebuffer  remap   hold    fanout  port    clock   diode   tie     register  logic   other   total
====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======  ======
1_synth                      0       0       0       0       0       0       0       2     5,163  20,068       0  25,233
2_1_floorplan                0       0       0       0       0       0       0   5,647     5,163  18,824       0  29,634
2_floorplan                  0       0       0       0       0       0       0   5,647     5,163  18,824       0  29,634
3_1_place_gp_skip_io         0       0       0       0       0       0       0   5,643     5,163  18,824       0  29,630
3_3_place_gp                 0       0       0       0     318       0       0   5,643     5,163  18,824       0  29,948
3_4_place_resized            0       0       0   3,379     318       0       0   1,407     5,163  18,824       0  29,091
3_5_place_dp                 0       0       0   3,379     318       0       0   1,407     5,163  18,824       0  29,091
4_1_cts                      0       0     314   3,379     318     962       0   1,407     5,163  18,824       0  30,367
5_1_grt                    827      89     388   2,551     318     962     249   1,407     5,163  18,664       0  30,618
5_2_route                  827      89     520   2,551     318     962     249   1,407     5,163  18,664       0  30,750
5_3_fillcell               827      89     520   2,551     318     962     249   1,407     5,163  18,664       0  30,750
6_final                    827      89     520   2,551     318     962     249   1,407     5,163  18,664       0  30,750
====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======  ======

Top, by stage:

====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======  ======
Stage                 rebuffer  remap   hold    fanout  port    clock   diode   tie     register  logic   other   total
====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======  ======
1_synth                      0       0       0       0       0       0       0       2     8,556  13,564       0  22,122
2_1_floorplan                0       0       0       0       0       0       0   8,497     8,556  12,084       0  29,137
2_floorplan                  0       0       0       0       0       0       0   8,497     8,556  12,084       0  29,137
3_1_place_gp_skip_io         0       0       0       0       0       0       0   8,492     8,556  12,084       0  29,132
3_3_place_gp                 0       0       0       0     200       0       0   8,492     8,556  12,084       0  29,332
3_4_place_resized            0       0       0   5,916     200       0       0   1,513     8,556  12,084       0  28,269
3_5_place_dp                 0       0       0   6,182     200       0       0   1,500     8,556  12,084       0  28,522
4_1_cts                  1,780      15     248   4,983     191   1,671       0   1,500     8,556  12,041       0  30,985
5_1_grt                  1,715      19     267   5,485     191   1,671       0   1,500     8,556  12,036       0  31,440
5_2_route                1,715      19     526   5,485     191   1,671       0   1,500     8,556  12,036       0  31,699
5_3_fillcell             1,715      19     526   5,485     191   1,671       0   1,500     8,556  12,036       0  31,699
6_final                  1,715      19     526   5,485     191   1,671       0   1,500     8,556  12,036       0  31,699
====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======  ======

The column other is 0 in every row, and diode is 0 at the top: the router's antenna repair found nothing to mend.

Power by group
--------------

==============  ==========  ==========  ==========  ==========
Group (mW)      slc_part    slc_part    slc_top     slc_top
                1.0         1.1         1.0         1.1
==============  ==========  ==========  ==========  ==========
internal           17.1509     17.1583     11.5944     11.7398
switching           5.3395      5.2587      6.0807      6.1550
leakage             0.0075      0.0074      0.0108      0.0100
clock               3.5343      3.5613      3.4114      3.5635
sequential         10.6594     10.5532      8.9147      8.8960
combinational       3.8314      3.8365      4.0543      4.1405
macro               4.4727      4.4735     91.2967     91.0025
total              22.4978     22.4244    107.6770    107.6025
==============  ==========  ==========  ==========  ==========

The top's own power is 17.9049 mW (107.6025 less 4 x 22.4244), against
17.6859 mW in release 1.0. As there, its internal, switching and leakage
groups add up to the same figure.

Where the layout spent cells, and what changed
----------------------------------------------

Global placement and the floorplan
    In release 1.0 the timing-driven global placement kept the buffers of its
    repairs, 2,873 in the partition and 6,516 in the top, and the floorplan
    repaired timing on ideal wires. Release 1.1 keeps none of the placement's
    buffers and removes the synthesis buffers at the floorplan without a
    repair. In the partition this moved the buffers to the resizing stage
    rather than removing them: its ``repair_design`` then added 3,379 buffers
    on 1,099 nets, for 480 fanout, 247 slew and 52 capacitance violations, on
    a placement whose worst setup slack was +0.72 ns. The kit's fanout limit
    of 8 alone needs 2,015 of them (``scan_en`` to 5,163 flops takes 746 at
    least, and got 899). Most of the rest serve nets between the two 512x32
    SRAMs, which stand 1.3 mm apart in the north corners and share their
    address and data registers, at four buffers a net for the 1.2 ns slew
    limit. None of these is a timing repair, and no setting of the repair
    changed their number (a plan of all nets anew gave 82 fewer). In the top
    the placement's buffers were mostly the same kind: the resizing stage now
    adds 6,182 by the end of placement, against a fanout bound of 3,165.

Setup repair
    The top's layout constraints leave ``scan_en`` and ``test_mode`` free, so
    that the shift paths get their hold repair. Timed at the functional
    clock, paths from those ports missed setup on release 1.0's global routes
    (the link FIFO's ``SCE`` pins, ``u_part2/scan_en``), and by up to 1.13 ns
    (``u_part2/test_mode``) in a trial without the placement's buffers, and
    the repairs buffered them, although the functional mode holds both ports
    low and the shift mode holds them high at 40 ns. Release 1.1
    repairs setup with the ports held low and then high, behind the tree and
    on the global routes, only where that mode misses the 0.25 ns margin, and
    again on the extracted routes where it misses 0.05 ns. The worst paths
    before these repairs are all asynchronous reset distribution:

    ==========================  ============  ============  ======================================
    Stage                        Functional    Shift         Worst endpoint
    ==========================  ============  ============  ======================================
    Behind the tree              -0.706 ns     -3.163 ns     ``u_config.active[14]/RESET_B``,
                                                             ``u_aux_path.ram_write/RESET_B``
    On the global routes         -2.087 ns     -0.952 ns     ``u_frame_fifo.unread_rows[0]/RESET_B``,
                                                             ``u_config.active[15]/RESET_B``
    On the extracted routes      +0.165 ns     +0.165 ns     none under the 0.05 ns margin
    ==========================  ============  ============  ======================================

    The paths that still need setup buffers are therefore the reset trees,
    which reach every register of the top within the one-period bound of the
    constraints (in shift mode straight from ``core_rst_n`` through the test
    multiplexer), and the fanout trees of ``scan_en`` and the frame FIFO's
    row enables, 256 loads each.

Hold repair
    Release 1.0 repaired hold on estimated wires with a margin of 0.15 ns at
    the top and 0.10 ns in the partition. The estimates give the clock nets a
    quarter to a half of their extracted resistance, so they read hold up to
    0.083 ns better than sign-off (run record Hold margin). Release 1.1 mends
    only missed hold before routing, and repairs hold after detailed routing
    on an extraction made as sign-off makes its own, with 0.03 ns above the
    constraints' hold uncertainty. Hold buffers fell from 547 to 520
    in the partition and from 3,587 to 526 at the top. A margin at or
    above zero pads endpoints that just meet it: that cost 251 cells in a
    partition trial and 787 in a top trial, so the repairs aim just below zero
    and carry the margin as hold uncertainty. Sign-off's worst hold in the
    partition, +0.044 ns, lies 0.014 ns above the 0.03 ns that the repair
    aimed at. At the top, +0.014 ns lies 0.016 ns below it.

Antenna diodes at the top
    Release 1.0 placed a diode at every partition input and beside every gate
    that a partition output drives, 1,279 in all. The partition's abstract
    states each pin's gate and diffusion area and its antenna ratios, so the
    router's antenna check sees the nets that cross the partition's edge. The
    blanket diodes are gone, and the router's repair after the global route
    added none. The sign-off antenna check passes at both levels.

Tie cells
    One tie cell drives about four loads after placement. A script that
    shared tie cells within 30 or 60 um up to the fanout limit removed 546 to
    642 of the partition's 1,407, but the clock tree and the repair on the
    global routes split 528 to 581 of them again, as tie cells that reach too
    far. The script was taken out.

Power recovery
    The partition gives setup slack beyond its margin back for power on the
    global routes (``repair_timing -recover_power``), which removed 1,047
    buffers and inserted 738. The top does not: there the recovery left
    ``scan_out[18]`` behind a chain of the smallest inverters at 0.42 ns of
    negative slack after routing and, with a setup repair on the extracted
    routes, ten data pins at 1.37 ns of slew, for 0.07 mW.

Clock trunks
    The top's reroute after detailed routing could not mend one trunk of the
    top region's gated clocks that tapered to the minimum width for 1.5 um
    between a supply via stack with its Metal5 fill and another trunk's via
    landing, in six rounds. Blocking the tracks beside other nets' via
    landings and supply fill within 2 um of a fault that a round has not
    mended made the second round clean.

Outline
    The partition's utilization is 53.4% on the final layout, within the
    floorplan check's band of 54% +- 3, so the outline and the L are those of
    release 1.0.

Missed targets
--------------

Each stands in signoff/pending with its best figure.

``slc_part`` placed cells (29,000 at most)
    Three attempts: no placement repairs and no repair on ideal wires
    (30,782), tie cells shared after the tree (30,816, split again by the
    layout tool), and hold mended only where missed before routing with the
    hold repair on the extracted routes and power recovery (30,750). What the
    layout adds is mostly the fanout-limit trees, the tie cells and the clock
    tree.
``slc_top`` placed cells (31,000 at most)
    Three attempts: no placement repairs, setup in the functional mode and
    the derived hold margins (33,795), the hold repair on the extracted routes
    (32,828), and hold mended only where missed before routing (31,699). Power
    recovery on top of that gave 31,248 cells but broke the slew limit, and the
    placement's own buffers back gave 32,534.
``slc_top`` own power (lower than 17.69 mW)
    17.90 mW without power recovery, 17.84 mW with it (and ten slew
    faults), and 17.99 mW with the placement's buffers back. Against release 1.0, the top's
    clock group draws 0.15 mW more and its combinational group 0.09 mW more,
    while the setup and hold buffers that went draw 1.3 mW less and the slew
    and fanout buffers that came 1.4 mW more. The top's tree reaches its
    registers 0.5 ns later on average at the slow corner (3.03 against
    2.52 ns) and so has more stages. Why the tree builder made it longer on
    this placement was not found. None of the three attempts addressed that
    cause: each changed the repairs or the buffers, and the tree was left as
    built.

Review findings
---------------

The IR check of the top now feeds each TopMetal2 strap at its two ends only
(run record Top IR drop with the straps fed at their ends), and the hand-off's
mode constraints read without the sign-off command's helper (run record
Hand-off mode constraints). This run gives 0.167% for the top's drop and
a worst slow setup of +0.116 ns at the top and +0.363 ns in the partition in the hand-off's read-back, whose worst hold is +0.040 ns.

What was not checked
--------------------

The extra DRC rules were left out at both levels, as the release bars do for
designs over 10,000 cells, and density was not checked. The top's DRC and LVS
take the partitions and the SRAMs as black boxes. ``gap_middle`` runs as an
extra bench, which a release leaves out; ``make sim`` and CI judge it. The
kit's stricter antenna deck was not run on the top's GDS.
