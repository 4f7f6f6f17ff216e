Release 1.2
===========

Release 1.2 was built from a clean checkout of commit ``04c1fbe`` with an
empty build folder, in one run of::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run rebuilt release 1.1's partition and top from the locked sources,
applied the change to a copy of the project (``make eco-tree``), ran the
patched model and the copy's checks, laid the change into both routed
databases, signed off ``slc_part-eco`` and then ``slc_top-eco`` from the copy
under the release bars, ran the project's checks on the ECO'd layouts and
handed off the ECO'd design. It took 39 minutes. Both ECO'd levels gave
SIGNOFF PASS, every project check passed, ``signoff lock`` passed in the
checkout, and the hand-off target passed.

The change folds both covariance averages with a step of one half and
restarts the averaged cross-covariance of a beam after a block that updated
its noise estimate (specification, Cross-covariance). Its layout ECO is
described in the run record Release 1.2 layout ECO, its model and testbench
runs in the run records Release 1.2 change on the model and the testbench and
Release 1.2 model figures.

Rebuilt frozen levels
---------------------

The run rebuilt release 1.1's levels from the locked sources before the ECO.
Their final DEFs are byte for byte those of release 1.1's release run (SHA-256
of the partition's and the top's DEF equal), so their cells, slack and power
are release 1.1's. The ECO'd DEFs of both levels are likewise byte for byte
those of the working build from which runs/signoff.csv was recorded.

Release 1.1's configurations were then signed off again in the same build
folder, on the rebuilt frozen databases, with ``make signoff-frozen
SIGNOFF_FLAGS=--release`` (26 minutes). ``slc_part`` and ``slc_top`` gave
SIGNOFF PASS with 30 and 31 checks, and every project check of release 1.1
passed.

Sign-off of both levels
-----------------------

====================  ================  ====================  ===============  ===================
Check                 ``slc_part`` 1.1  ``slc_part-eco`` 1.2  ``slc_top`` 1.1  ``slc_top-eco`` 1.2
====================  ================  ====================  ===============  ===================
Verdict               PASS, 30 checks   PASS, 30 checks       PASS, 31 checks  PASS, 31 checks
Setup, worst          +0.527 ns         +0.472 ns             +0.238 ns        +0.239 ns
Hold, worst           +0.044 ns         +0.044 ns             +0.014 ns        +0.014 ns
Power, typical        22.42 mW          22.62 mW              107.60 mW        108.39 mW
Own power of the top                                          17.90 mW         17.92 mW
Static drop, worst    0.051%            0.051%                0.167%           0.168%
Utilization           53.4%             53.5%                 67.6%            67.6%
Placed cells          30,750            30,865                31,699           31,822
Cell area             566,394 um2       567,802 um2           770,374 um2      771,372 um2
Wire length           1.594 m           1.659 m               3.771 m          3.785 m
Lines and branches    98.3%, 92.6%      98.3%, 92.8%          98.4%, 94.9%     98.4%, 95.0%
Mutants               30 of 30,         30 of 30,             30 of 30,        30 of 30,
                      18 of 20          18 of 20              20 of 20         20 of 20
====================  ================  ====================  ===============  ===================

The power of release 1.2 comes from the workload that the patched model
writes, on the patched netlist, so it does not compare the layouts alone. The
sign-off command's power check plays the workload on the final netlist, and
the patched netlist fails the frozen cases, so no run gives the ECO'd layout's
power on release 1.1's workload. In the partition the sequential group draws
0.08 mW more (the 16 new flops, clocked every cycle), the combinational group
0.07 mW and the clock group 0.04 mW (two leaf buffers and 16 sinks). The
partition's 22.62 mW lies above release 1.0's 22.50 mW, the bar that release
1.1 met with 22.42 mW. That bar is not among the targets of release 1.2.

The two control mutants that survive in the partition are release 1.1's
(``aux_valid`` held at 1 in pair 4's clock-gate enable, and ``block_start``
inverted), neither in the new logic (tb/README.rst, Internal checks). Five
mutants of the restart logic are each caught by the testbench run whose case
the model says they change (``make eco-mutants``, run record Release 1.2
change on the model and the testbench).

Lines from the partition's run::

    PASS  frozen       7 of 7 items passed, 138 s
    PASS  lvs          11 of 11 items passed, 436 s
    PASS  drc          3 of 3 items passed, 482 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slc_part-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Lines from the top's run::

    PASS  frozen       7 of 7 items passed, 212 s
    PASS  ir           2 of 2 items passed, 664 s
            note: static, with ideal supplies: VDD at the 68 points of power.sources; VSS at the 68 points of power.sources
    PASS  lvs          12 of 12 items passed, 702 s
    PASS  drc          3 of 3 items passed, 854 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS slc_top-eco: 31 passed; not applicable: lock, rebuilt, faults

The lock check is not applicable in the copy, which has no locked files beside
it. ``make signoff`` runs ``signoff lock`` in the checkout, which gave LOCK
PASS in the same run.

Both levels ran with the three rows of signoff/pending, which name missed
targets of release 1.1 and no check of the sign-off command.

The ECO at each level
---------------------

=========================  ========================  ========================
Figure                     ``slc_part``              ``slc_top``
=========================  ========================  ========================
Cells added                1,152                     693
Cells removed              1,037                     570
Cells resized              0                         0
Cells moved                0                         0
Nets rerouted              2,924                     1,693
New flops                  16 (``pending[7:0]``,     2 (``real_diff[1]``,
                           ``restart[7:0]``)         ``imag_diff[1]``)
Clock leaf buffers added   2                         2
Setup, before and after    +0.527, +0.472 ns         +0.238, +0.239 ns
Hold, before and after     +0.044, +0.044 ns         +0.014, +0.014 ns
Worst new-logic setup      +0.300 ns, ``tick_line``  +0.621 ns,
                           to ``wdata_q[63]``        ``real_average[1]`` to
                                                     ``ram_wdata[31]``
Worst new-logic hold       +0.161 ns,                +0.188 ns,
                           ``pending[5]`` to a scan  ``imag_diff[1]`` to a
                           input                     scan input
=========================  ========================  ========================

Cells, nets and the slack before and after are the sign-off command's figures
(frozen check and slack). The new-logic paths are the layout's own timing on
the corner parasitics (run record Release 1.2 layout ECO, Timing). The top
needs two new flops because the half step reads bit 1 of the two
differences, which the quarter step left unread and synthesis removed. The
new flops could not be put on leaves of the existing tree (run record
Release 1.2 layout ECO, Hookups), so four leaf buffers stand beside the flops
and the swept cells under ``frozen.except`` of the two configurations. The
frozen check passes with ports, pins, pin order, outline, clock tree and
placement kept, and the goal ``cells_moved`` holds at 0 at both levels.

Project checks
--------------

=========================  ===================================================
Check                      Result
=========================  ===================================================
Partition floorplan        Pass: 53.5% utilization, 4 chains over all 5,179
                           scan flops (1,296, 1,296, 1,296 and 1,291), read
                           from the ECO's chain table
Clock-path slew            Pass: at most 0.285 ns partition and 0.335 ns top,
                           slow corner, against 0.6 ns
Trunk report               Pass: 315 partition and 607 top trunk nets, none
                           off the rule, none too close
Top floorplan              Pass: plain channel 29.76 um, TopMetal2 lines
                           10.0 um apart
Flat timing                Pass: setup +0.236 ns, hold +0.014 ns
Scan shift                 Pass: 4 partition chains and 21 top chains, with
                           the new flops, from the ECO's chain tables
Known outputs after reset  Pass: patched RTL and both ECO'd netlists
Equivalence, own           Pass: each ECO'd netlist against the patched RTL
                           (1,135 points partition, 1,827 top)
=========================  ===================================================

Hand-off
--------

``make handoff`` wrote 39 files into build/handoff with a manifest of commit
``04c1fbe388304fc643112d7a4fbf5a06d17c99ff`` and read every view of both
ECO'd levels back. The read-back timed each netlist with its own
corner-extracted SPEF::

    read_views: slc_part func slow setup +0.300 ns, hold +0.145 ns
    read_views: slc_part func fast setup +3.746 ns, hold +0.041 ns
    read_views: slc_top func slow setup +0.116 ns, hold +0.084 ns
    read_views: slc_top func fast setup +3.343 ns, hold +0.041 ns

The partition's slow setup is +0.300 ns against +0.363 ns in release 1.1, the
path through the new fold cone. The top's is unchanged.

Targets of release 1.2
----------------------

================================================================================================  ======================  ======================  =======
Target                                                                                            Release 1.1             Release 1.2             State
================================================================================================  ======================  ======================  =======
Workload block 5, mean suppression (6 dB or more)                                                 1.7 dB                  6.4 dB                  met
First updates, each 2 dB higher or more:
``first_block`` block 1 beams 14, 27, 28                                                          2.3, 1.7, 2.1 dB        5.0, 4.1, 4.6 dB        met
``gap_frame`` block 3 beam 19                                                                     5.2 dB                  7.3 dB                  met
``gap_middle`` block 4 beam 8                                                                     3.0 dB                  5.4 dB                  met
workload block 2 beam 28, block 4 beam 31                                                         2.1, 1.0 dB             11.7, 5.3 dB            met
Every case's own checks, bench bit-exact on the patched RTL, files.synth and both ECO'd netlists  pass                    pass                    met
Per-beam rate and fixed latency                                                                   1,797 ksps, 5,656       1,797 ksps, 5,656       met
                                                                                                  cycles                  cycles
SIGNOFF PASS of ``slc_part-eco`` and ``slc_top-eco``                                                                      PASS, PASS              met
[frozen] kept, with only the listed exceptions                                                                            kept                    met
Cells moved                                                                                                               0 and 0                 met
Setup and hold, both levels and flat                                                              +0.527 / +0.044,        +0.472 / +0.044,        met
                                                                                                  +0.238 / +0.014,        +0.239 / +0.014,
                                                                                                  flat +0.236 / +0.014    flat +0.236 / +0.014
Hand-off read-back, corner-extracted                                                              +0.116 ns               +0.116 ns               met
Mutants and coverage on the patched RTL                                                           30/30, 20/20 top;       30/30, 20/20 top;       met
                                                                                                  30/30, 18/20            30/30, 18/20
                                                                                                  partition               partition; restart
                                                                                                                          mutants 5 of 5
Every other check of release 1.1                                                                  met                     met                     met
================================================================================================  ======================  ======================  =======

The model's figures of every case before and after, with each fall of more
than 1 dB and its cause, stand in the run record Release 1.2 model figures,
which ``make eco-figures`` writes. The half step costs steady echoes depth:
42 figures fall by more than 1 dB, 36 of them in ``echo_range``, whose lowest
figure goes from 12.8 to 12.6 dB against the case's 10 dB.

Review findings of release 1.1
------------------------------

The run record of release 1.1 now says which level's hold lies above the
repair's 0.03 ns and which below. Its pending row, its run record and the
README now say that none of the three attempts on the top's own power
addressed the cause that the record found, the tree that reaches the
registers 0.5 ns later.

What was not checked
--------------------

* The new flops hang on four new clock leaf buffers rather than on existing
  leaves, which the frozen tables list as exceptions (run record Release 1.2
  layout ECO, Hookups).
* No testbench run resets the core while a restart bit is set. ``reset_core``
  keeps every beam disabled, so both bits stay clear, and the locked testbench
  plays a case only from its first reset. The model's tests cover the reset
  of both bits.
* At 8 lanes the restart timing is covered by the schedule check only, since
  the testbench runs at 6 lanes.
* After the testbench's first reset the active configuration reads threshold
  and initial noise 0 in block 0 instead of their reset values, on release
  1.1's RTL as on the patched one. Block 0 enables no beam, so no output
  shows it (run record Release 1.2 change on the model and the testbench).
* The release leaves out the kit's extra DRC rules at this size. They passed
  on the ECO'd partition in a whole run outside a release (42 minutes). The
  top's configuration leaves them out on every run. Density is not checked.

What failed first
-----------------

A first clean run at commit ``1c34cbb`` stopped before the sign-off, after 6
minutes. ``make signoff`` built the partition and the top in one make, whose
top rules decide at start between the partition's views and a stand-in, so
the frozen top was built on the stand-in (118,336 components against release
1.1's 140,963). The top ECO then stopped at the top's chain table, which only
the placed DEF's rule writes. Commit ``04c1fbe`` builds the partition in a
make of its own and lets the top ECO make the table, and the release run
above then rebuilt release 1.1's top byte for byte.
