Release 2.3
===========

Release 2.3 lays both levels out again from sources that carry release 2.2's
canceller bypass, with the fixes at cause of the run record Release 2.3
layout. It was built from a clean checkout of commit ``4fc70d7`` with an empty
build folder, in one run of::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run checked the lock, laid both levels out at 130 MHz, signed off
``slc_part_130``, ``slc_part``, ``slc_top_130`` and ``slc_top`` in turn under
the release bars, checked the top's IR feed points and the grade's
descriptions, ran the project's checks at 130 MHz and at 115 MHz, proved the
final partition netlist equal to the RTL, and handed the design off at both
grades. ``make signoff`` took 66 minutes and ended with exit 0, and
``make handoff`` took 10 minutes and ended with exit 0. All four configurations gave SIGNOFF PASS, every project check passed at
both grades (``signoff: every level and check passed``), and the hand-off
read back every view of both levels at both grades. Its worst setup was
+0.022 ns at 130 MHz and +1.025 ns at 115 MHz, its worst hold +0.029 ns at
both. The run took 76 minutes, from 22:34 to 23:51 UTC, with a CI run of the
same commit sharing the machine for its first 14 minutes.

Sign-off
--------

==================  =======  ======  ========  ========  ========  =======  ==========  ==========
Configuration       Verdict  Checks  Setup     Hold      Power     Placed   Mutants     Coverage,
                             passed  (ns)      (ns)      (mW)      cells    caught      lines and
                                                                                        branches
==================  =======  ======  ========  ========  ========  =======  ==========  ==========
``slc_part_130``    PASS     31      +0.198    +0.027    24.11     30,103   30 of 30,   98.3%,
                                                                            18 of 20    93.0%
``slc_part``        PASS     31      +1.201    +0.027    21.34     30,103   30 of 30,   98.3%,
                                                                            18 of 20    93.0%
``slc_top_130``     PASS     32      +0.068    +0.039    115.42    30,440   29 of 30,   98.4%,
                                                                            19 of 20    95.1%
``slc_top``         PASS     32      +1.071    +0.039    102.18    30,440   29 of 30,   98.4%,
                                                                            19 of 20    95.1%
==================  =======  ======  ========  ========  ========  =======  ==========  ==========

The top's power counts the four partitions at their own runs' figures, so its
own power is 16.821 mW at 115 MHz and 18.966 mW at 130 MHz.

The verdict lines of the four sign-off runs, from the run's log::

    PASS  drc          3 of 3 items passed, 446 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slc_part_130: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slc_part: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  lvs          12 of 12 items passed, 760 s
    PASS  drc          3 of 3 items passed, 949 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS slc_top_130: 32 passed; not applicable: frozen, rebuilt
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS slc_top: 32 passed; not applicable: frozen, rebuilt

The partition's two control survivors are those of release 2.0. The top's
test-mode multiplexer pin stuck high in a reset release stage survives as
before. One control mutant survives at the top that release 2.2 caught: the
lanes' ``feed_count[0]`` inverted in ``u_part0.u_product_lanes``
(``rtl/part/slc_product_lanes.v``, line 108). The top's bench does not tell it
from the design, while the partition's own mutant check did not draw it. No
better test was written for it in this release, so it stays listed as a miss
(README, Open items).

Project checks
--------------

``make own-checks`` and ``make own-checks-115`` passed every check at both
grades (``own-checks: all passed at 130 MHz`` and ``at 115 MHz``), and
``make part-final-equivalence`` proved the final partition netlist equal to
the RTL (``part-eqcheck: PASS, final netlist equal to the RTL at 1159
points``). The figures at 130 MHz:

===============================================  ==========================================
Check                                            Result
===============================================  ==========================================
Floorplan and scan, partition                    passed; utilization 53.4% of the core
                                                 against 54% within 3 points, 4 chains of
                                                 1,303 to 1,307 flops, 5,223 scan flops and
                                                 18 spare flops left out
Clock-path slew, worst of every mode and corner  0.307 ns partition, 0.381 ns top, against
                                                 0.6 ns
Trunks on Metal4 and Metal5                      334 partition and 581 top trunk nets, none
                                                 closer than twice the minimum spacing
Channel and TopMetal2                            plain channel 29.76 um, TopMetal2 lines
                                                 10.0 um apart at the closest
Flat timing, func, slow and fast                 setup +0.068 ns, hold +0.029 ns at
                                                 130 MHz; setup +1.071 ns at 115 MHz
Scan shift                                       4 partition chains (longest 1,307 flops)
                                                 and 21 top chains (longest 1,864)
Four-state runs                                  RTL and both final netlists, no control
                                                 output unknown after reset
Spare report                                     every kind within 293.0 um in the
                                                 partition and 297.1 um at the top, and
                                                 1,110.2 um in the top's keep-outs
===============================================  ==========================================

Records
-------

``runs/signoff.csv`` was recorded before this run from runs of each
configuration of their own with ``--record`` on the layout built from
``0696208`` (DRC, coverage, mutants, gate-level runs and faults left out with
``--only``), since the sign-off command refuses ``--record`` in a release run.
This run's partition DEF is byte for byte that build's, and its top moved by
60 cells with the supply connection of the trees' buffers (run record Release
2.3 layout, section Builds). The record check of each configuration compared its figures with
the file and passed (23, 23, 25 and 25 items).

Before and after
----------------

Release 2.1 is its release run of ``a944830`` (run record Release 2.1), whose
layout release 2.2 kept with a metal-only ECO; release 2.3 is this run.

======================================  ======================  ======================
Figure                                  Release 2.1             Release 2.3
======================================  ======================  ======================
``slc_part`` placed cells               31,715                  30,103
``slc_top`` placed cells                33,542                  30,440
``slc_part`` cells after synthesis      25,562                  25,319
``slc_top`` cells after synthesis       22,318                  22,067
Setup at 130 MHz, partition, top        +0.070, +0.171 ns       +0.198, +0.068 ns
Hold, partition, top                    +0.035, +0.029 ns       +0.027, +0.039 ns
Setup at 115 MHz, partition, top        +1.073, +0.500 ns       +1.201, +1.071 ns
``slc_part`` power, 115 and 130 MHz     22.905, 25.883 mW       21.340, 24.115 mW
``slc_top`` own power, 115 and 130 MHz  18.89, 21.29 mW         16.821, 18.966 mW
Static IR drop at 130 MHz               0.043%, 0.262%          0.040%, 0.254%
======================================  ======================  ======================

What was not checked
--------------------

* The partition's placed-cell target stays missed (signoff/pending).
* DRC runs the kit's main rules only, density is not checked, and the top's
  DRC and LVS take the partitions and SRAMs as black boxes, as in earlier
  releases (integration guide, What is not signed off).
