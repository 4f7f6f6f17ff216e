Release 2.0
===========

Release 2.0 was built from a clean checkout of commit ``8efc56c`` with an
empty build folder, in one run of::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run laid both levels out at 130 MHz, signed off ``slc_part_130``,
``slc_part``, ``slc_top_130`` and ``slc_top`` in turn under the release bars,
ran the project's checks at 130 MHz and flat timing at 115 MHz, and handed
the design off with the constraints of each grade. It took 74 minutes.
All four configurations gave SIGNOFF PASS, ``make signoff`` ended with exit
0 and ``make handoff`` with exit 0.

An earlier release run, of commit ``553338a``, built the same layout: the
final DEFs of both levels and the partition's GDS are byte for byte those of
this run. Its 130 MHz configurations failed on the testbench's
``slow_input`` run alone (section The slow_input run). The commits between
the two change that run and its paragraph in the testbench guide, add the
phase sweep ``scripts/slow_input_phases.py`` and two fault patches in
``tests/faults``, plant those faults in the sign-off configurations, shorten
the pending list and update documents. The RTL, constraints, flow and case
data are those of ``553338a``. A first run, at
``9fa6aa6``, gave the verdicts of ``553338a``, but its hand-off read-back
missed setup by 0.048 ns on one top path at 130 MHz (section Hand-off).

Sign-off
--------

==================  ============  ============  ======  ========  ========  ========  =======  ==========
Configuration       Verdict at    Verdict at    Checks  Setup     Hold      Power     Placed   Mutants
                    ``553338a``   ``8efc56c``   passed  (ns)      (ns)      (mW)      cells    caught
==================  ============  ============  ======  ========  ========  ========  =======  ==========
``slc_part_130``    FAIL          PASS          31      +0.117    +0.036    25.83     31,387   30 of 30,
                                                                                               18 of 20
``slc_part``        PASS          PASS          31      +1.120    +0.036    22.86     31,387   30 of 30,
                                                                                               18 of 20
``slc_top_130``     FAIL          PASS          32      +0.203    +0.020    124.25    32,774   29 of 30,
                                                                                               20 of 20
``slc_top``         PASS          PASS          32      +1.206    +0.020    109.99    32,774   29 of 30,
                                                                                               20 of 20
==================  ============  ============  ======  ========  ========  ========  =======  ==========

The verdict lines of the four sign-off runs, with the testbench, gate-level,
mutant and faults checks of ``slc_top_130``::

    SIGNOFF PASS slc_part_130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS slc_part: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  bench        16 of 16 items passed, 67 s
    PASS  gatesim      24 of 24 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  faults       2 of 2 items passed, 29 s
    SIGNOFF PASS slc_top_130: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS slc_top: 32 passed; not applicable: frozen, rebuilt

Setup, hold, power and placed cells are this run's, and equal those of the
run of ``553338a``. Mutants are counted over all modules and then in control
logic, against bars of 26 of 30 and 14 of 20. At ``553338a`` the 130 MHz
configurations could not measure mutants or coverage, and the 115 MHz ones
caught the same counts as now. Coverage is 98.3% of lines and 92.9% of
branches in the partition, and 98.4% and 95.0% in the top, at both grades.
The 115 MHz configurations pass one check more than at ``553338a``: the
faults check, which plants the two faults of section The slow_input run.
Every figure lay within 2% of runs/signoff.csv, so the record check passed. No recorded figure
moved, the testbench's included (``bench_cycles`` stayed at 30,480 at
115 MHz and 30,497 at 130 MHz), so runs/signoff.csv was not recorded again.

The partition's two control survivors are those of release 1.2 (README.rst,
Open items). The top's survivor is the test-mode multiplexer's pin input
stuck high in a reset release stage, which the project's reset stage bench
catches.

The slow_input run
------------------

At ``553338a`` the run offered one beat every 4 link cycles and stopped after
50 taken frames, which left block 1 as the only whole block to judge. At
7.692 ns that block ended on a gap frame, and the run stopped on its own check
that some judged block ends on a taken frame::

    bench: block 1 has 11 gap frames, its last frame is a gap
    error: 79150.680 ns, core cycle 10290: no enabled block ends on a taken
    frame, so the run cannot show a partial completeness rule

The run failed the bench and the gate-level simulations of both netlists at
130 MHz, and coverage, mutants, the top's levels check and its LVS inside the
partition failed behind it. The stream rate was kept. The run now judges
blocks 1 to 5 at both grades, a length derived from the rate and the phase
drift per block in the testbench guide (Top-level testbench, Generated
streams), and fails as well when no judged block has both its first and its
last frame taken. ``scripts/slow_input_phases.py`` sweeps every phase of the
stream against the core clock and finds such a block by block 5 at 115 MHz
and by block 4 at 130 MHz. Only ``run_slow_input`` changed in the testbench::

    $ git diff --stat 690fed5 5e0686c -- tb/
     tb/README.rst | 88 +++++++++++++++++++++++++++++++++++++++++++++++++----------
     tb/slc_tb.sv  | 36 ++++++++++++++++++------
     2 files changed, 101 insertions(+), 23 deletions(-)

The diff of ``tb/slc_tb.sv`` has two hunks, both inside ``run_slow_input``:

* A constant of 5 judged blocks, and a watchdog of 32,128 cycles derived
  from the run's length, in place of 40,000.
* A wait until timer frame 192 has started, in place of 50 taken frames.
* A loop over blocks 1 to 5 in place of every whole block, which notes each
  block's first and last frame.
* A new error when no judged block has both its first and last frame taken.
  Every earlier check stays.

Blocks judged in the release run, the same on the RTL and both netlists of
both levels:

=====  ======================================  ======================================
Block  115 MHz (8.695 ns)                      130 MHz (7.692 ns)
=====  ======================================  ======================================
1      8 gap frames, first a gap, last taken   11 gap frames, first taken, last a gap
2      8 gap frames, both taken                10 gap frames, both taken
3      8 gap frames, both taken                11 gap frames, first a gap, last taken
4      8 gap frames, both taken                11 gap frames, first taken, last a gap
5      8 gap frames, both taken                11 gap frames, first taken, last a gap
=====  ======================================  ======================================

The run takes 31,244 cycles at 115 MHz and 31,293 at 130 MHz, against 15,500
and 16,701 before. In the release run's sign-off it took 1.0 to 1.6 s of wall
time on the RTL, 1.3 to 4.8 s on the synthesized netlists, 9.1 to 12.7 s on
the partition's final netlist and 32.4 to 36.5 s on the top's final netlist
with the partitions inside it, over the four start states of each
gate-level run. ``make ci`` on a clean clone of ``8efc56c`` took 886 s, beside the release
run on the same machine.

The two planted faults are patches in ``tests/faults`` that the faults check
of every configuration applies to a copy of the project, and each must make
``bench:run/test=slow_input`` fail. ``edge_gaps`` hands the partitions only
the gaps of a block's first and last frame, as the copy of the RTL did that
passed the run before. ``gaps_ignored`` hands them no gap at all, so they
flag enabled beams in blocks with gaps. Their outcomes, from the sign-off
command's faults check of ``slc_top`` and ``slc_top_130``:

=================  =======================  =======================  =======================  =======================
Fault              Old run, 115 MHz         Old run, 130 MHz         New run, 115 MHz         New run, 130 MHz
=================  =======================  =======================  =======================  =======================
``edge_gaps``      passes                   fails on its adequacy    fails: output frame 64   fails: output frame 64
                                            check alone, as without  (block 2) excised        (block 2) excised
                                            the fault
``gaps_ignored``   fails: output frame 32   fails: output frame 32   fails: output frame 32   fails: output frame 32
                   (block 1) excised        (block 1) excised        (block 1) excised        (block 1) excised
=================  =======================  =======================  =======================  =======================

With the old run the faults check passed ``gaps_ignored`` and failed
``edge_gaps`` at 115 MHz ("no item of bench:run/test=slow_input went from
pass to fail"), and failed both at 130 MHz, since the run failed without them.
With the new run it passed both at both grades, and in the release run at
all four configurations. A core that flags a block with gaps is shown by
``gaps_ignored``. The new run passed on the released design at both grades,
so no design fault was found.

Timing at 130 MHz
-----------------

Sign-off's worst slack at 130 MHz, derated, by mode and corner, in ns, the
same in both release runs:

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
115 MHz passed, in both release runs with the same figures:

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
each in ``build/handoff`` (130 MHz) and ``build/handoff-115``, with the same
figures in both release runs. The read-back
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
the partitions and the SRAMs as black boxes. ``gap_middle`` counted for
coverage and mutants but, as an extra bench, not for the release's bench
check.
