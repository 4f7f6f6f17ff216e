Release 2.1
===========

Release 2.1 designs spare cells into both levels, ready for a metal-only ECO,
on release 2.0's sources. It was built from a clean checkout of commit
``a944830`` with an empty build folder, in one run of::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run laid both levels out at 130 MHz with the spares, signed off
``slc_part_130``, ``slc_part``, ``slc_top_130`` and ``slc_top`` in turn
under the release bars, ran the project's checks at 130 MHz, the spare report
among them, and flat timing at 115 MHz, and handed the design off with the
constraints of each grade. It took 78 minutes, from 12:00 to 13:18 UTC,
with the project's checks of a working build sharing the machine for its
first ten minutes. All four
configurations gave SIGNOFF PASS, every project check passed (``signoff:
every level and check passed``), ``make signoff`` ended with exit 0 and
``make handoff`` with exit 0. The hand-off read back every view of both
levels at both grades; its worst setup was +0.062 ns at 130 MHz and
+0.406 ns at 115 MHz, its worst hold +0.040 ns at both.

What changed
------------

Against ``929f67e``, from which release 2.0 rebuilds, no file of rtl/, tb/,
constraints/, designs/, signoff/, model/ or tests/ changed. The floorplan,
pins, power grid, clock structure and repair settings are release 2.0's. The
changes are:

* The spares: ``flow/common/spares.tcl`` makes the clusters after global
  placement (``POST_GLOBAL_PLACE_TCL``, with ``flow/part/spares.tcl`` and
  ``flow/top/spares.tcl`` naming each level's areas), ties them, hangs the
  spare flops on ``core_clk`` and protects them. ``flow/common/spares_cts.tcl``
  frees the spare flops for the tree builder alone, and each level's step
  behind the tree protects them again.
* One repair step more at the top: a slew and load repair on the extracted
  routes, ahead of the setup and hold repair there (section Slew on the
  spine).
* The project's checks: ``make spare-report`` joins ``make own-checks``, its
  placement part and ``make spare-report-demo`` join CI, and the floorplan
  check leaves the spare flops out of its count of scan flops, since they
  stand outside the chains by design.
* ``make pictures`` adds both routed levels with the clusters marked.
* ``runs/signoff.csv`` holds the figures of the layout with spares (section
  Records).

The design of the spares, their count and the bound on their distance are
derived in doc/physical.rst, section Spare cells, and what an integrator needs
to use them in doc/integration.rst, section Spare cells.

Sign-off
--------

==================  =======  ======  ========  ========  ========  =======  ==========  ==========
Configuration       Verdict  Checks  Setup     Hold      Power     Placed   Mutants     Coverage,
                             passed  (ns)      (ns)      (mW)      cells    caught      lines and
                                                                                        branches
==================  =======  ======  ========  ========  ========  =======  ==========  ==========
``slc_part_130``    PASS     31      +0.070    +0.035    25.88     31,715   30 of 30,   98.3%,
                                                                            18 of 20    92.9%
``slc_part``        PASS     31      +1.073    +0.035    22.90     31,715   30 of 30,   98.3%,
                                                                            18 of 20    92.9%
``slc_top_130``     PASS     32      +0.171    +0.029    124.82    33,542   29 of 30,   98.4%,
                                                                            20 of 20    95.0%
``slc_top``         PASS     32      +0.500    +0.029    110.51    33,542   29 of 30,   98.4%,
                                                                            20 of 20    95.0%
==================  =======  ======  ========  ========  ========  =======  ==========  ==========

The verdict lines of the four sign-off runs, with the checks that the spares
touch, from the run's log::

    PASS  equiv        6 of 6 items passed, 78 s
    PASS  rtl          7 of 7 items passed, 520 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slc_part_130: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS slc_part: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  rtl          7 of 7 items passed, 584 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS slc_top_130: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS slc_top: 32 passed; not applicable: frozen, rebuilt

The survivors are those of release 2.0: the partition's two control mutants
and the top's test-mode multiplexer pin stuck high in a reset release stage
(README.rst, Open items).

The top's worst setup at 115 MHz, +0.500 ns, is a ``link_clk`` path, whose
clock runs at 100 MHz at both grades: from ``u_link_fifo.write_ptr[0]``, the
last flop of scan chain 20, to ``scan_out[20]`` in the functional mode, where
the port is timed with its 3.5 ns output budget. It holds the same slack at
130 MHz, behind the ``core_clk`` path of +0.171 ns, and it is the worst path
of the project's flat timing at 115 MHz too, at +0.334 ns. Ten ``inv_1`` and
``inv_2`` from the setup repair on the global routes carry it to the pin in
5.4 ns. In release 2.0 chain 20 ended on ``write_ptr[2]``, and the link
clock's worst paths there held more than 3.7 ns. The chains are stitched
before the spares exist, but on the top's own netlist, which synthesis times
against the partition's views; with the spares in the partition it gave
22,318 cells against 22,363, the first placement differed, and so did the
chain's end. The flow's repair on the extracted routes leaves the scan outputs
out (``SLC_ECO_SKIP_PORTS``), so nothing mended the path further.

Before and after
----------------

Release 2.0 is its release run of ``8efc56c`` (run record Release 2.0);
release 2.1 is this run. The tables were printed by
``scripts/release_table.py`` from the two runs' build folders. Placed cells
are the sign-off command's count, which takes every standard cell but fill;
functional cells are those less the spares and their tie cells. Utilization is
the sign-off command's, over the core with the macros. Usage and overflow are
the global route's last figures. Power is the sign-off command's, on the
testbench workload at the typical corner. The run time adds up the wall time of
the layout stages, synthesis aside, as each build's stage logs give it.

``slc_part``

===================================  ================  ================
Figure                               Release 2.0       Release 2.1
===================================  ================  ================
Verdicts, 130 and 115 MHz            PASS, PASS        PASS, PASS
Placed cells                         31,387            31,715
Functional cells                     31,387            31,391
Spares and their tie cells           0                 324
Utilization                          53.78%            53.99%
Global route usage, overflow         24.69%, 0         24.61%, 0
Setup, hold at 130 MHz (ns)          +0.117, +0.036    +0.070, +0.035
Setup, hold at 115 MHz (ns)          +1.120, +0.036    +1.073, +0.035
Leakage (uW), power (mW) at 130 MHz  7.45, 25.83       7.47, 25.88
Leakage (uW), power (mW) at 115 MHz  7.45, 22.86       7.47, 22.90
IR drop at 130 MHz                   0.041% (0.49 mV)  0.043% (0.52 mV)
DRC violations                       0                 0
Layout run time, synthesis aside     1.3 min           1.2 min
===================================  ================  ================

``slc_top``

===================================  ================  ================
Figure                               Release 2.0       Release 2.1
===================================  ================  ================
Verdicts, 130 and 115 MHz            PASS, PASS        PASS, PASS
Placed cells                         32,774            33,542
Functional cells                     32,774            33,056
Spares and their tie cells           0                 486
Utilization                          67.75%            67.89%
Global route usage, overflow         21.57%, 0         22.70%, 0
Setup, hold at 130 MHz (ns)          +0.203, +0.020    +0.171, +0.029
Setup, hold at 115 MHz (ns)          +1.206, +0.020    +0.500, +0.029
Flat setup, hold at 130 MHz (ns)     +0.095, +0.020    +0.057, +0.030
Flat setup, hold at 115 MHz (ns)     +1.098, +0.020    +0.334, +0.030
Leakage (uW), power (mW) at 130 MHz  10.41, 124.25     10.86, 124.82
Leakage (uW), power (mW) at 115 MHz  10.41, 109.99     10.86, 110.51
Own power at 130 MHz (mW)            20.93             21.29
Own power at 115 MHz (mW)            18.56             18.89
IR drop at 130 MHz                   0.251% (3.02 mV)  0.262% (3.14 mV)
DRC violations                       0                 0
Layout run time, synthesis aside     3.3 min           3.3 min
===================================  ================  ================


What the spares cost, level by level:

* ``slc_part``: 328 placed cells more, the 324 spares and tie cells and 4
  functional cells. Cell area grew by 3,322 um2 (0.58%), less than the
  clusters' own 3,821 um2 (18 clusters of 212.3 um2), so the functional cells
  took 499 um2 less; utilization rose by 0.21 points. Power rose by 0.05 mW
  at both grades (0.2%) and leakage by 0.3%. The worst setup path at
  130 MHz is the same as in release 2.0, an SRAM read into
  ``u_sample_buffer.u_buffer1.rdata[11]``, at +0.070 ns against +0.117 ns.
  Global route usage and wire length fell a little (24.61% against 24.69%,
  1.618 against 1.623 m of wire).
* ``slc_top``: 768 placed cells more, the 486 spares and tie cells and 282
  functional cells. Synthesis gave 45 cells fewer than in release 2.0, since
  it times the top against the partition's views, which changed with the
  partition's spares, so the layout's repairs added 327. Cell area grew by
  15,388 um2 (2.0%), 5,732 um2 of it in the clusters. Global route usage rose
  from 21.57% to 22.70%, and the wire length by 4.6%, from 3.810 to 3.985 m.
  The top's own power rose by 0.36 mW at 130 MHz and 0.33 mW at 115 MHz
  (1.7% and 1.8%), and its leakage by 4.3%. Setup at 130 MHz fell from
  +0.203 to +0.171 ns. At 115 MHz the worst setup is the ``link_clk`` path
  of section Sign-off, at +0.500 ns against +1.206 ns, and hold rose from
  +0.020 to +0.029 ns.
* Both levels routed with no overflow and no DRC violation, and IR drop rose
  by 0.002 and 0.011 points of the supply.

The top's cells were not broken down by kind in this run, so how the 327
cells of its repairs split between hold, setup and slew is not measured.

Spares
------

``make spare-report``, run among the project's checks on the final layouts,
passed at both levels. It found every listed spare and tie cell in place, in
its orientation and at its size, every spare flop's clock on a clock net,
every other input on a tie of its own cluster, every output open, no spare in
a scan chain and none over a macro or halo, in a channel or in a keep-out.

====================================================  ==================  ==================
Figure                                                ``slc_part``        ``slc_top``
====================================================  ==================  ==================
Clusters                                              18                  27 (12 on the
                                                                          spine, 15 in the
                                                                          region)
Spares, 13 kinds, one each                            234                 351
Tie cells (4 tielo, 1 tiehi a cluster)                90                  135
Placed cells, fill aside                              31,715              33,542
Spares and ties                                       1.02%               1.45%
Functional cells measured                             31,142 (249         33,056
                                                      antenna diodes
                                                      aside)
Largest distance to the nearest spare of a kind (um)  287.1 (inv_1) to    289.9 (buf_2,
                                                      292.1 (a21oi_1,     xnor2_1) to 304.4
                                                      sdfrbpq_1)          (and2_1)
Bound (um)                                            320                 320
Cells in a keep-out                                   0                   421
Their largest distance (um)                           none                1,078.2 to 1,107.4
Bound (um)                                            none                1,250
====================================================  ==================  ==================

At the top the largest distances fall on cells at the east end of the spine,
at (4,769.8, 1,037.6), and along its south edge, at y = 958.2 um. The keep-out figures fall on the output channel's buffers at its
foot, at (3,498.2, 24.6).

``make spare-report-demo`` ran in CI on the placed partition: the clean input
passed, and each of eight planted faults failed on its check, with exit 1:

=================  ==========================================================
Fault              Outcome
=================  ==========================================================
missing            FAIL present: 323 of 324 listed spare and tie cells in the
                   DEF
moved              FAIL not moved: ``spare_c00_nand2_1_0`` moved 0.48 um
resized            FAIL not resized: ``sg13g2_nand2_1`` to ``sg13g2_nand2_2``
connected          FAIL connections: ``spare_c00_nand2_1_0/Y`` drives a
                   functional net
chained            FAIL scan chains: ``spare_c00_sdfrbpq_1_0`` in a chain
cluster_removed    FAIL distance: 512.6 um for every kind, bound 320 um
over_macro         FAIL placement: a spare over an SRAM and in its keep-out
unread_line        FAIL, the table cannot be read
=================  ==========================================================

Equivalence with the spares in the netlists:

* CI's equivalence check proved the placed partition, with its 324 spares and
  ties, equal to the RTL (eqcheck, 1,135 compare points). On the layouts of
  this release, built the same in a working build folder, it proved the
  partition's and the top's final netlists equal to the RTL as well (1,135
  and 1,827 points).
* The sign-off command's ``equiv`` and ``rtl`` checks passed in all four
  configurations with no new ``[[allow]]`` entry: an unread register with
  tied inputs needs none.

Slew on the spine
-----------------

The first top layout with spares failed the sign-off command's electrical
check at 130 MHz on a single pin, in every corner and mode::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer71047/A 1.637 ns (at most 1.2)

``rebuffer71047`` and its driver ``rebuffer71042``, both ``inv_16``, stood
2.2 mm apart on the spine, at x = 2,572 and 4,753 um. The setup repair on the
global routes had made them, and takes buffers out as well as putting them in
(75 out and 34 in, in that layout; 114 out in release 2.0's), and no slew
repair follows it there. A slew and load repair behind the setup repair on
the global routes mended that net, but added 107 buffers on 105 nets that the
estimates read over a limit. The repair was therefore moved to the extracted
routes, where the flow already repairs setup and hold: there it added 2
buffers and resized 2 cells, and the electrical check passed. Only the top
sets it (``SLC_ECO_REPAIR_DESIGN`` in ``flow/top/route.mk``).

Records
-------

``runs/signoff.csv`` was recorded before this run, at commit ``a944830``,
from runs of each configuration of their own with ``--record`` on the same
layout, built in a working build folder from the same sources (DRC,
coverage, mutants and the gate-level runs left out with ``--only``). The
sign-off command refuses ``--record`` in a release run: "CI and releases
compare figures with the record; write it in a run of your own". Two recorded
figures moved past the record's band: the top's wire length (+4.6%, against
2%) and its setup slack at 115 MHz (-0.706 ns, against 2% of the period,
0.174 ns). The others moved within it. This run's record check compared
every figure with the file and passed in all four configurations (23, 23, 25
and 25 items), so its figures equal the recorded ones within the band; the
final DEFs of both levels of the working build are byte for byte those of
this run.

The runs table (runs/README.rst) has four rows for this run.

``make ci`` passed on clean clones of ``e7dfaa1``, the code of this release
before the record, in 938 s with other runs on the same machine, and of
``4fdf73a``, which adds the documents, in 822 s, both under 20 minutes. The spare report's placement part and its eight
planted faults ran in both.

Pictures
--------

.. image:: ../doc/images/slc_part_spares.png
   :alt: slc_part after routing, with its 18 spare clusters framed in white

.. image:: ../doc/images/slc_top_spares.png
   :alt: slc_top after routing, with its 27 spare clusters framed in white

Each picture is the routed layout, supply nets and the top layers aside, with
every cluster framed in white on black. They come from ``make
spare-pictures`` in the release run's build folder.
