Release 2.2 metal-only ECO
==========================

Release 2.2 adds a canceller bypass at ``mu`` 15 to the partition. A
bypassed block leaves exactly as it came in, with every excision flag low,
and the weight engine takes no step for it (specification, Configuration).
The change is laid into release 2.1's routed partition in Metal1, Via1,
Metal2, Via2 and Metal3 alone, with seven of its spare cells, and the top's
layout is release 2.1's with the ECO'd partition's views. Release 2.1's
levels were rebuilt from the locked sources first, and their final DEFs
carry the sums of release 2.1's own release run (eco/frozen.sha256):

.. code-block:: text

   0f349711d4e29840f161c9390c547396def0327adf758dbaaf3416242932279c  build/part/final/slc_part.def
   4c354355946c42189f2a770e26f88f979147dd9b7d8db79183dfeba51c71bfaa  build/top/final/slc_top.def
   949c13e70b42569a2de800774a3c0dca36bdc114df8b571bc0dfbea7faf6b245  build/part/final/slc_part.gds
   cf942054421738d730ad0bd01ce66ebb3270e61c9bf4ce10f6eb012d67667bdb  build/part/views/slc_part.lef

Running the ECO
---------------

``make eco-part`` makes the partition's ECO from ``build/part`` and
``make eco-top`` the top's GDS and DEF; ``make signoff`` runs both. The
stage reads eco/bypass.txt, the cells and moved pins of the change, and
eco/spares_used.txt, the spares that ``scripts/eco_spares.py`` chose for
them. In the working build of this record ``make eco-part`` took 55 s, of
which the routing session took 4.1 s, and ``make eco-top`` 36 s.

The abstract written from the ECO'd
database equals release 2.1's pin by pin, in another pin order, and
release 2.1's LEF is the view (``scripts/lef_compare.py``).

The change in gates
-------------------

The RTL change is eco/rtl.patch, written in the exact form of the gate
change. ``todo`` loads the flags on a start that is not bypassed and keeps
its value otherwise, ``out_bypass`` is captured beside the flags at
``output_start``, and ``beat_flag`` loads the beam's flag only when
``out_bypass`` is clear.

In the routed netlist the start reaches ``todo`` twice: as the start itself
(``net31304`` behind ``fanout31308``) in the terms that load the flags, and
as its complement (``net31418`` and ``net31419`` behind ``load_slew31423``)
in the terms that keep ``todo``, bit 4 loading through the complement too.
Gating the first alone would empty ``todo`` under a bypassed start, not keep
it. The change therefore takes the start's complement, forms the gated start
as NOR(``net31418``, ``bypass``) into ``fanout31308``, and feeds its inverse to
``load_slew31423`` and to bit 7's keep term. ``fetch_start`` and the fetch
registers still see the ungated start, which equivalence then proves against
the RTL's ``if (!bypass) todo <= flags``.

``out_bypass`` is the spare flop of cluster 08, loaded through its own scan
multiplexer: ``SCE`` on the complement of ``output_start`` (``_20163_``),
``SCD`` on its own ``Q`` and ``D`` on ``bypass``. That replaces the spare
MUX2 that a load enable would otherwise take. The flop's ``RESET_B`` stays
tied high, like the reset-less ``mu_copy`` that it follows. A core reset
clears ``out_flags``, so ``beat_flag`` stays low until the next capture
loads both. The flop stays out of the scan chains, which the spare report
lists as one flop of lost coverage. ``beat_flag`` is the output of an
O21AI whose ``A_N`` input, behind a NAND2B, carries the complement of the
beam's flag (``_20335_``), so an OR2 of that net and ``out_bypass`` gates it.

Spares used
-----------

Seven spares in clusters 07 and 08, from ``scripts/eco_spares.py``. The first
distance is from the spare to the driver of each of its inputs and to each
load of its output, as the generator bounds it. The second is the spare
report's, to every cell on the spare's nets.

=========================  =======  ===========================================================  ==========  ==========
Spare                      Cluster  Nets                                                         To drivers  To every
                                                                                                 and loads   cell
=========================  =======  ===========================================================  ==========  ==========
``spare_c07_nand2_1_0``    07       ``A`` ``mu_copy[0]``, ``B`` ``mu_copy[1]``,                  224.5 um    241.3 um
                                    ``Y`` ``eco_mu_low_n``
``spare_c07_a21oi_1_0``    07       ``A1`` ``mu_copy[2]``, ``A2`` ``mu_copy[3]``, ``B1`` tied     204.1 um    319.1 um
                                    low, ``Y`` ``eco_mu_high_n``
``spare_c07_nor2_1_0``     07       ``eco_mu_low_n``, ``eco_mu_high_n``, ``Y`` ``eco_bypass``    282.2 um    282.2 um
``spare_c08_nor2_1_0``     08       ``A`` ``net31418``, ``B`` ``eco_bypass``,                    282.2 um    282.2 um
                                    ``Y`` ``eco_start``
``spare_c08_inv_1_0``      08       ``A`` ``eco_start``, ``Y`` ``eco_start_n``                   95.2 um     129.8 um
``spare_c08_sdfrbpq_1_0``  08       ``D`` ``eco_bypass``, ``SCD`` and ``Q`` ``eco_out_bypass``,  278.1 um    278.1 um
                                    ``SCE`` ``_20163_``
``spare_c08_or2_1_0``      08       ``A`` ``_20335_``, ``B`` ``eco_out_bypass``,                 209.8 um    209.8 um
                                    ``X`` ``eco_flag_n``
=========================  =======  ===========================================================  ==========  ==========

Every distance is within the 320 um bound of the spare plan. The spare
report, with the table of used spares, passed on the ECO'd partition. Over
the 227 spares that remain, every kind stays within 292.3 um of every
functional cell, except ``nor2_1``: with both NOR2 of clusters 07 and 08
used, a cell at (589.0, 481.9) um stands 401.0 um from the nearest one. The
report prints that figure as a note.

Nets changed
------------

Before the cuts the stage lists the layers of every existing net that it
touches. ``u_weight_engine.mu_copy[0]`` and ``[1]`` run up to Metal4,
``mu_copy[2]``, ``[3]``, ``_20163_``, ``net31303`` and ``net31418`` up to
Metal5, and ``_20335_`` and the tie nets on Metal1 to Metal3 only. Every cut
and tap lies on Metal1 to Metal3. From ``make eco-def-compare`` (lengths in
um, vias and patches as counts, added and removed):

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Net
     - Pins
     - Wiring
   * - ``eco_bypass`` (new)
     - ``spare_c07_nor2_1_0/Y`` to ``spare_c08_nor2_1_0/B`` and ``spare_c08_sdfrbpq_1_0/D``
     - Metal2 +5.04, Metal3 +287.93, Via1 +3, Via2 +5
   * - ``eco_flag_n`` (new)
     - ``spare_c08_or2_1_0/X`` to ``_40606_/A_N``
     - Metal1 +0.33, Metal2 +183.78, Metal3 +42.72, Via1 +2, Via2 +8
   * - ``eco_mu_high_n`` (new)
     - ``spare_c07_a21oi_1_0/Y`` to ``spare_c07_nor2_1_0/B``
     - Metal2 +0.42, Metal3 +10.99, Via1 +2, Via2 +2
   * - ``eco_mu_low_n`` (new)
     - ``spare_c07_nand2_1_0/Y`` to ``spare_c07_nor2_1_0/A``
     - Metal2 +1.80, Via1 +2
   * - ``eco_out_bypass`` (new)
     - ``spare_c08_sdfrbpq_1_0/Q`` to its ``SCD`` and ``spare_c08_or2_1_0/B``
     - Metal2 +3.49, Metal3 +13.87, Via1 +3, Via2 +3
   * - ``eco_start`` (new)
     - ``spare_c08_nor2_1_0/Y`` to ``spare_c08_inv_1_0/A`` and ``fanout31308/A``
     - Metal2 +125.10, Metal3 +25.38, Via1 +3, Via2 +8
   * - ``eco_start_n`` (new)
     - ``spare_c08_inv_1_0/Y`` to ``load_slew31423/A`` and ``_40659_/A1``
     - Metal2 +94.20, Metal3 +11.04, Via1 +3, Via2 +6
   * - ``u_weight_engine.mu_copy[0]``
     - gains ``spare_c07_nand2_1_0/A``
     - Metal2 +46.44, Metal3 +56.52, Via1 +1, Via2 +3
   * - ``u_weight_engine.mu_copy[1]``
     - gains ``spare_c07_nand2_1_0/B``
     - Metal2 +46.43, Metal3 +54.66, Via1 +1, Via2 +5
   * - ``u_weight_engine.mu_copy[2]``
     - gains ``spare_c07_a21oi_1_0/A1``
     - Metal2 +152.64, Metal3 +51.24, Via1 +1, Via2 +3
   * - ``u_weight_engine.mu_copy[3]``
     - gains ``spare_c07_a21oi_1_0/A2``
     - Metal2 +46.20, Metal3 +27.30, Via1 +1, Via2 +1
   * - ``_20163_``
     - gains ``spare_c08_sdfrbpq_1_0/SCE``
     - Metal2 +159.66, Metal3 +33.90, Via1 +1, Via2 +5
   * - ``_20335_``
     - gains ``spare_c08_or2_1_0/A``, loses ``_40606_/A_N``
     - Metal2 +178.98, Metal3 +29.76 -5.76, Via1 +1 -1, Via2 +14 -2
   * - ``net31303``
     - loses ``fanout31308/A``
     - Via1 -1, Via2 -1, one Metal2 patch removed
   * - ``net31418``
     - gains ``spare_c08_nor2_1_0/A``, loses ``_40659_/A1`` and ``load_slew31423/A``
     - Metal2 +45.12 -5.63, Metal3 +11.76 -1.91, Via1 +1 -2, Via2 +3 -3
   * - Seven tie nets of clusters 07 and 08, rewired
     - lose the 14 inputs that the spares now use
     - Metal1 +0.42, Metal2 +33.13 -40.61, Metal3 +82.04 -117.54, Via1 +4 -20, Via2 +20 -25

In all the ECO added 1,122.42 um of Metal2, 739.11 um of Metal3 and 0.79 um
of Metal1, with 29 Via1 and 86 Via2, and removed 46.25 um of Metal2,
125.21 um of Metal3, 24 Via1 and 31 Via2. The masks that change are Metal1,
Via1, Metal2, Via2 and Metal3. No special net, cell, pin or other section
changed, and no layer from Via3 up.

.. figure:: ../doc/images/slc_part_eco.png
   :width: 100%

   The ECO's region of the partition, (409, 413) to (735, 649) um: added
   wiring in yellow, removed wiring in cyan, the used spares framed in
   orange (``make eco-picture``).

The two long branches are ``eco_bypass``, 288 um on Metal3 from cluster 07 to
cluster 08, and the branches of ``_20335_``, ``_20163_`` and ``eco_flag_n``,
which climb from cluster 08 at y = 461 um to the canceller's logic near
y = 640 um.

How the routing closed
----------------------

The first routing sessions held every existing net and tapped each gained
load from one of the net's cell pins. They left 39, then 15 violations. Two
kinds were real: the tie nets of the clusters ran over the pins that the
ECO took (the Metal2 of ``spare_c07_lo_1`` over the A21OI's ``A1`` and
``A2``, that of ``spare_c08_lo_0`` over the MUX2's inputs), and the MUX2's
output could not leave its pin without a Metal1 spacing fault beside the
next cell. Three changes closed it:

* a gained load is tapped from the free middle of the net's nearest Metal2
  or Metal3 wire, drawn as a pin of the branch in the session, not from a
  cell pin whose via the held net already covers;
* a tie net that loses loads, which lies wholly on Metal1 to Metal3 inside
  its cluster, is routed again with the loads that stay;
* the flop loads ``out_bypass`` through its own scan multiplexer, so the
  MUX2 is not used.

The last session left only eight minimum-area notes on the held nets at the
taps, where the session removes the tapped wire from the held copy. The
spliced layout carries that wire, and the check of the routing rules on it
found no violation.

Equivalence
-----------

``make eco-part-equivalence`` proved the ECO'd partition's final netlist
equal to the patched RTL, synthesized by the frozen script in the copy, at
1,135 points. ``make eco-placed-equivalence`` applies the same netlist
edits to the placed partition, which CI builds, and proved that equal to
the patched RTL at 1,135 points in 15 s. The same placed netlist against
release 2.1's RTL fails, as it must: eqcheck named ``spare_c08_nor2_1_0``
on ``eco_start`` as the first suspect and ended NOT-EQUIVALENT.

Timing and power
----------------

Release 2.1's figures are those of its release run of ``a944830``, the
ECO's those of the runs of ``slc_part_130_eco``, ``slc_part_eco``,
``slc_top_130_eco`` and ``slc_top_eco`` that wrote runs/signoff.csv, on the
layouts of this record (DRC, coverage, mutants, gate-level runs and faults
left out). The release run of release 2.2 repeats them (runs/release_2_2.rst).

========================================  ===================  ===================
Figure                                    Release 2.1          Release 2.2 ECO
========================================  ===================  ===================
Partition setup, hold at 130 MHz          +0.070, +0.035 ns    +0.070, +0.035 ns
Partition setup, hold at 115 MHz          +1.073, +0.035 ns    +1.073, +0.035 ns
Top setup, hold at 130 MHz                +0.171, +0.029 ns    +0.171, +0.029 ns
Top setup, hold at 115 MHz                +0.500, +0.029 ns    +0.500, +0.029 ns
Flat setup, hold at 130 MHz               +0.057, +0.030 ns    +0.057, +0.030 ns
Flat setup, hold at 115 MHz               +0.334, +0.030 ns    +0.334, +0.030 ns
Partition power at 130, 115 MHz           25.883, 22.905 mW    25.884, 22.905 mW
Top power at 130, 115 MHz                 124.818, 110.507 mW  124.820, 110.509 mW
Partition wire length                     1,618,050 um         1,619,740 um
Partition timed endpoints                 21,759               21,765
Partition cells from synthesis            25,562               25,657
========================================  ===================  ===================

The worst paths stay where release 2.1 had them, and the ECO's own paths
have margin. ``make eco-new-paths`` reports, for each used spare, the worst
setup path at the slow corner and the worst hold path at the fast corner
through it:

.. code-block:: text

   new_paths: spare_c08_nor2_1_0 setup at slow: slack 1.990 ns, from slot_frame[0]$_DFF_P_/Q to u_weight_engine.todo[1]$_DFFE_PP0P_/D
   new_paths: spare_c07_a21oi_1_0 setup at slow: slack 3.711 ns, from u_weight_engine.mu_copy[3]$_DFFE_PP_/Q to u_weight_engine.todo[1]$_DFFE_PP0P_/D
   new_paths: spare_c08_or2_1_0 setup at slow: slack 3.009 ns, from slot_beam[1]$_DFF_P_/Q to u_canceller.beat_flag$_DFFE_PP0P_/D
   new_paths: spare_c08_sdfrbpq_1_0 hold at fast: slack 0.179 ns, from spare_c08_sdfrbpq_1_0/Q to spare_c08_sdfrbpq_1_0/SCD

These are the 130 MHz figures. At 115 MHz every setup slack is 1.003 ns
larger and every hold slack the same. The worst setup path is the engine's
start, which now takes its complement out and back through cluster 08:

.. code-block:: text

     3    0.06    0.29    0.36    4.68 v load_slew31422/X (sg13g2_buf_1)
     2    0.03    0.43    0.50    5.19 ^ spare_c08_nor2_1_0/Y (sg13g2_nor2_1)
     2    0.03    0.22    0.35    5.54 v spare_c08_inv_1_0/Y (sg13g2_inv_1)
     8    0.03    0.18    0.31    5.85 v load_slew31423/X (sg13g2_buf_1)
                  0.04    0.00    6.25 v u_weight_engine.todo[1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                  8.24   data required time
                                  1.99   slack (MET)

The ECO added 0.1% to the partition's wire length and under 1 uW to its
power at either grade, and the top's power grew by 2 uW at both grades.

Model figures
-------------

``scripts/bypass_figures.py`` runs release 2.1's model and the patched one
on the patched ``config`` case, whose block 5 runs at ``mu`` 15 between
block 4 at ``mu`` 4 and block 6 at ``mu`` 2, and carries a test signal.
Release 2.1 steps the flagged beams in block 5 with a shift of 29 and
excises them; the patched model passes the block whole. Beam 9, never
updated before, starts block 6 from zero weights in the patched model. The
first update after the bypass, fitted over the 36 parts of ``r`` of beams 5
and 9 and of ``R``:

.. code-block:: text

   avg(6) = 0.2500 avg(4) + 0.2500 sum(5) + 0.5000 sum(6), largest residual 0.90
   avg(6) = 0.1250 avg(3) + 0.1250 sum(4) + 0.2500 sum(5) + 0.5000 sum(6), largest residual 1.04

The bypassed block holds 32.4% of the trace of ``R`` at the first update,
so beam 5's echo suppression there is 15.2 dB with the test signal and
31.8 dB without it. Kept in bypass for 5 clean blocks, the test signal's
weight falls to 0.0078 (1.1% of the trace), and beam 5 reaches 39.3 dB
(integration guide, Canceller bypass).

Tests of the patched RTL
------------------------

The patched model's 26 tests pass, 7 of them new and worked by hand, and
each new test fails on release 2.1's model. Every case but ``config`` is the
locked one byte for byte, and the patched ``config`` case passes on the
patched RTL and fails on release 2.1's RTL on 20 beats from beat 5125, in
the bypassed block. The bypass probe (``make eco-bypass-reset``) saw all 32
core resets of the four partitions land in bypassed blocks with flags, with
no weight written and no block excised, and fails on release 2.1's RTL
(run record Release 2.2 change on the testbench).

The sign-off command's coverage and mutants on the patched RTL, from the
copy (``make eco-bench-check``):

========  ======  ========  ===============  =========================
Level     Lines   Branches  Mutants caught   Control mutants caught
========  ======  ========  ===============  =========================
slc_part  98.3%   93.0%     30 of 30         18 of 20
slc_top   98.4%   95.1%     29 of 30         20 of 20
========  ======  ========  ===============  =========================

The survivors are release 2.1's: the top's reset-stage test-mode pin and
the partition's ``aux_valid`` and ``block_start`` control mutants. One mutant
fell in the new logic, the bypass held at 0 as the condition of the load of
``todo``, and the ``config`` case caught it. None fell in ``out_bypass`` or in
the gate of ``beat_flag``, so each half of the change was also taken out by
hand: without the gate of ``beat_flag`` the ``config`` case fails in block 5
and the probe on excised beats, and with ``todo`` loaded at every start the
``config`` case fails in block 6 and the probe sees a beam stepped.

Not checked
-----------

* The spare flop ``spare_c08_sdfrbpq_1_0`` is outside the scan chains, so
  ``out_bypass`` is not scanned: one flop of lost coverage.
* The Metal4 stub that ``net31418`` keeps where its branch to
  ``load_slew31423`` was cut is a dead end on the net. The antenna check
  passes with it, and no rule asks for its removal, which the held masks
  forbid.
* CI proves the edits on the placed partition, not on the routed one, which
  CI does not build. The routed netlist's proof runs in ``make signoff``.
