Release 2.0
===========

Release 2.0 was built from a clean checkout of commit ``553338a`` with an
empty build folder, in one run of::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run laid both levels out at 130 MHz, signed off ``slc_part_130``,
``slc_part``, ``slc_top_130`` and ``slc_top`` in turn under the release bars,
ran the project's checks at 130 MHz and flat timing at 115 MHz, and handed
the design off with the constraints of each grade. It took 59 minutes.
``make signoff`` ended with exit 2 on the two 130 MHz configurations alone
(``signoff: failed: signoff-part-130 signoff-top-130``), and ``make handoff``
passed.

A first release run, at commit ``9fa6aa6``, gave the same verdicts and the
same partition, but its hand-off read-back missed setup by 0.048 ns on one
top path at 130 MHz (section Hand-off). Commit ``002b383`` changed the top's
repair on the extracted routes, and ``553338a`` recorded the top's new
figures. The partition's final DEF is byte for byte the same in both runs.

Sign-off
--------

==================  ==============  ======  ===========  ==========  ========  =======
Configuration       Verdict         Checks  Setup (ns)   Hold (ns)   Power     Placed
                                    passed                           (mW)      cells
==================  ==============  ======  ===========  ==========  ========  =======
``slc_part_130``    SIGNOFF FAIL    26      +0.117       +0.036      25.83     31,387
``slc_part``        SIGNOFF PASS    30      +1.120       +0.036      22.86     31,387
``slc_top_130``     SIGNOFF FAIL    25      +0.203       +0.020      124.25    32,774
``slc_top``         SIGNOFF PASS    31      +1.206       +0.020      109.99    32,774
==================  ==============  ======  ===========  ==========  ========  =======

``slc_part_130`` failed the bench and gate-level checks and could not run
coverage and mutants. ``slc_top_130`` failed the same four and, behind the
partition's verdict, levels and LVS. The figures of every configuration lay
within 2% of runs/signoff.csv (the record check passed), and the final DEFs
are byte for byte those of the build from which the record was written.

``slc_part`` and ``slc_top`` judge the layout at 115 MHz with every run of
the testbench. ``slc_part_130`` and ``slc_top_130`` fail under the release
bars on one cause alone. The locked testbench's ``slow_input`` run offers one
beat every 4 link cycles, and at 7.692 ns that stream leaves block 1, the
only whole block that the run judges, ending on a gap frame::

    bench: block 1 has 11 gap frames, its last frame is a gap
    error: 79150.680 ns, core cycle 10290: no enabled block ends on a taken
    frame, so the run cannot show a partial completeness rule

The run fails the bench and the gate-level simulations of both netlists from
every start state, and the coverage and mutant checks cannot measure, since
both need every run to pass. Behind the partition's verdict the top's levels
check and the LVS inside the partition fail as well. Every one of these
stands in signoff/pending with its reason, and a release allows none open.
Every other check of both 130 MHz configurations passed, timing included.

Timing at 130 MHz
-----------------

Sign-off's worst slack at 130 MHz, derated, by mode and corner, in ns:

==========  =======  ==============  ==============  =============
Level       Mode     Slow setup,     Typical setup,  Fast setup,
                     hold            hold            hold
==========  =======  ==============  ==============  =============
Partition   func     +0.117, +0.161  +2.681, +0.091  +2.951, +0.036
Partition   shift    +28.49, +0.161  +28.99, +0.091  +29.26, +0.036
Top         func     +0.203, +0.186  +1.545, +0.097  +2.290, +0.020
Top         shift    +4.558, +0.186  +5.856, +0.097  +6.574, +0.020
==========  =======  ==============  ==============  =============

The partition's worst setup path is a 512x32 read into its register at the
data pins. The top's is ``u_part2``'s scan output to ``scan_out[10]``, timed
as an output in the functional mode, and next to it the read of the
auxiliary path's 512x32 SRAM (+0.203 ns both).
Flat timing across both levels (``make flat-timing``) gave +0.095 ns setup
and +0.020 ns hold at 130 MHz, and +1.098 ns and +0.020 ns at 115 MHz.

Project checks
--------------

``make own-checks`` at 130 MHz passed every check, and flat timing at
115 MHz passed:

=============================  ============================================
Check                          Result
=============================  ============================================
Floorplan and scan targets     utilization 53.8% of a 1,692.0 x 914.8 um
                               core (54% +- 3), 4 chains of 1,303 to 1,306
                               flops
Clock-path slew                at most 0.323 ns partition, 0.320 ns top,
                               against 0.6 ns, every mode and corner
Trunks                         317 partition and 602 top trunk nets, none
                               off the rule
TopMetal2 spacing and channel  closest wide pair 10.0 um apart, the plain
                               channel 29.76 um
Flat timing, 130 MHz           setup +0.095 ns, hold +0.020 ns
Flat timing, 115 MHz           setup +1.098 ns, hold +0.020 ns
Scan shift                     4 partition and 21 top chains, every bit
Four-state runs                RTL and both final netlists, no control
                               output unknown after reset
=============================  ============================================

Hand-off
--------

``make handoff`` wrote and read back every view at both grades, 39 files
each in ``build/handoff`` (130 MHz) and ``build/handoff-115``. The read-back
times each level's netlist against its timing views with the corner-extracted
parasitics of the flow and the written mode constraints:

==========  =======  ==================  ==================
Grade       Corner   Setup, hold (top)   Setup, hold
                                         (partition)
==========  =======  ==================  ==================
130 MHz     slow     +0.195, +0.160      +0.097, +0.158
130 MHz     fast     +2.340, +0.038      +2.949, +0.038
115 MHz     slow     +1.198, +0.160      +1.100, +0.158
115 MHz     fast     +3.343, +0.038      +3.952, +0.038
==========  =======  ==================  ==================

In the first release run the top read back at -0.048 ns at 130 MHz, on
``u_aux_cov.real_average[0]`` to ``u_aux_cov.ram_wdata[31]``, which sign-off
read at +0.080 ns. The flow's final parasitics are extracted with the kit's
slow corner rules, and the repair on the extracted routes times the routes
with the nominal rules at 1.12 times their capacitance, as sign-off does, with
a margin of 0.05 ns, which left 0.13 ns between the two on this path. Raising
the margin to 0.20 ns alone changed nothing (-0.050 ns), since the repair goes
by its worst end, the top's ``scan_out`` ports, which it cannot mend. With
those ports left out of that repair and the margin at 0.20 ns, it sized up 36
cells and the path read back at +0.195 ns; sign-off's worst setup at
130 MHz rose from +0.076 to +0.203 ns, with the same placed cells.

Worst paths before and after
----------------------------

The starting point is the merged sources laid out with release 1.1's flow at
130 MHz (run record The 130 MHz work, section Starting point), read on its
placement and global routes. The release layout is read the same way by
``make part-path-classes`` and ``make top-path-classes`` on its own stage
databases, in the functional view (test inputs held low).

Worst functional slack in ns on the global routes, behind the tree and the
flow's repairs, at the slow corner:

==================  ===================  ===================  ================
Class               Partition before,    Top before, after    Worst endpoint
                    after                                     after (top)
==================  ===================  ===================  ================
Reset release       above 2, above 2     +1.548, above 2
SRAM reads          +0.017, +0.072       +0.209, +0.217       ``u_aux_path``
                                                              read register
Partition boundary  none, none           +0.841, +0.314       ``u_part2/``
                                                              ``scan_out[2]``
Ports               +1.711, above 2      +0.562, +1.018       ``out_ready``
Buffer trees        +1.003, +1.210       +0.844, +0.951       frame FIFO row
                                                              enables
Data paths          +0.289, +0.361       +0.521, +0.231       ``u_aux_cov``
                                                              multiplier
==================  ===================  ===================  ================

On the placement, with ideal clocks and the placement's estimate, the top's
functional paths read worse than at the starting point: ports -1.096 ns
(``out_ready`` to ``u_output_merge``), buffer trees -0.619 ns and data paths
-0.391 ns, against -0.415, -0.208 and +0.082 ns. The repairs behind the tree
closed them, and no class misses on the global routes. The reset release
stayed more than 2 ns clear at every stage, before and after its release
stages. In the layout view, where ``test_mode`` and the reset pins are free
and timed at the functional clock, their paths through the test multiplexers
still read -3.903 ns on the global routes. Neither mode has them, and the
shift mode's repairs hold the resets as its constraints do.

Cells and power
---------------

Both grades sign off the same layout, so its placed cells are one count.
``make breakdown`` counted the final databases of the rehearsal build, whose
DEFs are byte for byte those of the release run (SHA-256 equal at both
levels), and release 1.2's ECO'd databases with the same script. Release
1.2's ECO cells, and the three cells of no other kind in release 2.0's top,
are counted as logic here.

===========  ==========  ==========  ==========  ==========
Kind         Partition   Partition   Top         Top
             1.2         2.0         1.2         2.0
===========  ==========  ==========  ==========  ==========
rebuffer     892         1,000       1,767       2,030
remap        275         0           19          37
hold         520         519         526         1,059
fanout       2,614       2,533       5,502       5,352
port         318         318         191         187
clock        962         976         1,671       1,635
diode        249         249         0           1
tie          1,407       1,393       1,501       1,518
register     5,179       5,221       8,558       8,570
logic        18,449      19,178      12,087      12,385
total        30,865      31,387      31,822      32,774
===========  ==========  ==========  ==========  ==========

The partition grows by 522 cells. Synthesis gives 25,562 cells against the
25,033 of release 1.2's ECO'd netlist, 529 more, which the merged function
resynthesized and the SRAMs' 42 own input registers account for. The setup
repair at 130 MHz adds 108 rebuffers, and the repairs remapped no logic
(275 cells in release 1.2).

The top grows by 952 cells. The hold repair gives 1,059 buffers against 526.
Of them, 657 pad 243 partition input pins: with the partitions' clock pins on
a tree of their own, the partitions' registers see the clock about 0.23 ns
after the top's (run record Top clock tree, Still open), so paths from the
top into a partition need more hold delay. Another 288 pad the SRAMs' inputs
and 113 other registers. The setup repair at 130 MHz adds 263 rebuffers.
Synthesis gives 126 cells more than release 1.2's top netlist, with the 12
release stages among them.

Sign-off power on the testbench workload at the typical corner, in mW:

===========================  =========  =========  =========
Figure                       1.2        2.0 at     2.0 at
                             (115 MHz)  115 MHz    130 MHz
===========================  =========  =========  =========
``slc_part``                 22.62      22.86      25.83
``slc_top``, whole           108.39     109.99     124.25
``slc_top``, own             17.92      18.56      20.93
===========================  =========  =========  =========

Power scales with the clock: from 115 to 130 MHz it rises by 13% on the
same layout. At 115 MHz the partition draws 0.24 mW more than release 1.2:
its sequential group 0.26 mW and its clock group 0.09 mW more, with 42 more
registers, and its combinational group 0.10 mW less. The top's own power is
0.64 mW more, of which its clock group takes 0.41 mW (the partitions' own
clock tree, the split ``link_clk`` port and the sized-up SRAM leaves) and its
combinational group, where the hold buffers count, 0.17 mW. Release 2.0's
partition power, like release 1.2's, is above release 1.0's 22.50 mW.

Layout
------

.. image:: ../doc/images/slc_top_routed.png
   :alt: slc_top after routing at 130 MHz

.. image:: ../doc/images/slc_part_routed.png
   :alt: slc_part after routing at 130 MHz

What was not checked
--------------------

The extra DRC rules were left out at both levels, as the release bars do for
designs of this size, and density was not checked. The top's DRC and LVS take
the partitions and the SRAMs as black boxes. The coverage and mutant figures
hold at 115 MHz only, since neither check can measure at 130 MHz.
