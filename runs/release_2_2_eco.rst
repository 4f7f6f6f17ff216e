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
