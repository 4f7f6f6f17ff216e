Partition clock tree
====================

``core_clk`` enters ``slc_part`` on its north edge, and the tree builder roots
the partition's tree near the middle of the core, about 400 um below the pin.
The top's branch reaches the four partitions' clock pins at about 1.2 ns at
the slow corner and its own registers at about 2.4 ns. The partitions'
registers saw the clock later than the top's registers that feed them, and
the top's hold repair padded the paths into the partitions' inputs: 657 of
its 1,059 hold cells in release 2.0 (run record Release 2.0). This record
measures the partition's tree stage by stage, shortens it, and counts the
hold cells of both levels on routed and extracted builds.

How the figures were made
-------------------------

``make clock-boundary`` reads the final partition (``6_final.odb`` with its
extracted parasitics) and reports the clock arrival at its registers stage by
stage at the slow and fast corners, with the grade's derates. It then times
both final levels flat, the top with the four partitions' netlists and
parasitics, and reports the arrival at each partition's clock pin, at the
top's registers that launch into the partitions' data inputs or capture their
``po_`` outputs, and at the partitions' registers on the other end of those
paths. Last it counts the hold cells (``holdN``) of both levels by where they
sit, following each one through buffers and delay cells to the port,
partition pin or SRAM that it serves. ``CLOCK_BUILD`` points it at another
build folder. Arrivals are late arrivals of the rising edge, and a skew is the
capture side's mean minus the launch side's.

The baseline is a build of ``d077e52`` (``/var/cache/slc-b23``), whose
partition DEF this branch's build of the same commit reproduced byte for
byte. Each trial was built with ``make part-final part-views`` and then
``make top-final``. Slack figures marked sign-off come from
``signoff run ... --only`` on the named checks.

The partition's tree
--------------------

Contributions in the baseline, as the mean over the registers that pass each
stage, in ns:

=====================================  ==========  ==========
Stage                                  Slow        Fast
=====================================  ==========  ==========
Pin buffer (``buf_8``) and its trunk   0.162       0.063
Root (``buf_8``), 0.221 ns of slew     0.291       0.104
First level (four ``buf_16``)          0.267       0.110
Each further level                     0.14-0.18   0.05-0.08
Clock gate (``slgcp_1``)               0.19-0.26   0.08-0.12
Leaf                                   0.14-0.22   0.05-0.09
=====================================  ==========  ==========

================================  ======================  ======================  ======
Registers                         Slow, mean (min-max)    Fast, mean (min-max)    Stages
================================  ======================  ======================  ======
All 5,240                         1.499 (1.404-1.579)     0.603 (0.565-0.649)     7.4
244 behind the data inputs        1.522 (0.882-1.561)     0.628 (0.355-0.649)     7.8
66 ahead of the ``po_`` outputs   1.462 (1.439-1.532)     0.594 (0.586-0.619)     7
4 SRAMs                           1.380                   0.562                   7
================================  ======================  ======================  ======

The root was the weakest stage. It drove 811 um of trunk to the first level
with 0.221 ns of slew at the slow corner. The registers behind the data
inputs sit behind three clock gates (``u_aux_gate``, ``u_slot_gate``,
``u_r_gate``) at the tree's deepest level, 0.02 ns after the mean at both
corners.

Across the boundary the baseline gave, in ns:

=====================================  ==========  ==========
Mean arrival                           Slow        Fast
=====================================  ==========  ==========
Partition clock pins                   1.18-1.22   0.48-0.49
Top registers launching into them      2.522       1.032
Partition registers capturing          2.710       1.109
Partition registers launching          2.650       1.075
Top registers capturing ``po_``        2.457       1.019
Skew into the partitions               +0.188      +0.077
Skew out of the partitions             -0.193      -0.055
=====================================  ==========  ==========

Changes
-------

``flow/part/post_cts.tcl`` sizes the tree's root and the pin buffer to
``sg13g2_buf_16`` (``SLC_CLOCK_ROOT_CELL``, ``SLC_CLOCK_PIN_BUFFER``) and
lines the buffer's input up under the pin. The pin buffer, the root and the
first level then take 0.607 ns at the slow corner and 0.264 ns at the fast
one, against 0.720 and 0.277 ns. The fast corner gains little, because its
stages were not bound by slew.

The same script hangs the clock gates of the input registers on the net one
level above their own driver. These registers then see the clock about
0.12 ns earlier at the slow corner and 0.03 ns earlier at the fast one than
the mean, so the partition's input budget, which counts from the mean, pads
them less for hold. The ``po_`` registers keep their place in the tree.

``flow/top/cts.mk`` now builds the top's partition branch with
``-no_timing``. With the shorter partition tree the builder, which weighs the
data paths when it shapes a tree, spread the four pins over 1.18 ns (0.59 to
1.77 ns at the tree stage), and the hold repair put 797 cells into the
partitions' inputs and 107 behind their ``po_`` outputs. Built without the
data paths the pins lie within 2 ps of each other.

Two steps were tried and left:

* Moving the root up to the pin in place of the pin buffer saved 0.183 ns at
  the slow corner and 0.026 ns at the fast one. The trunk wire then left the
  clock path that all registers share, and the SRAM reads lost 0.036 ns of
  reconvergence credit. The partition view's minimum period rose to
  7.707 ns, and the top's sign-off failed its minimum period check at the
  partitions' clock pins by 0.015 ns.
* A latency of -0.25 ns on the input registers' clock pins, built by the
  tree builder as skew, made the rest of the tree 0.1 ns later.

Results
-------

Final databases with their extracted parasitics, in ns and cells. Cells are
counted by ``scripts/cell_kinds.tcl``.

==========================================  ================  ================
Figure                                      Baseline          This branch
==========================================  ================  ================
Partition registers, slow (all / inputs)    1.499 / 1.522     1.385 / 1.270
Partition registers, fast (all / inputs)    0.603 / 0.628     0.585 / 0.553
Skew into the partitions, slow / fast       +0.188 / +0.077   -0.224 / -0.046
Skew out of the partitions, slow / fast     -0.193 / -0.055   +0.118 / +0.021
Top hold cells into partition inputs        478               107
Top hold cells behind ``po_`` outputs       0                 0
Top hold cells, all                         715               393
Partition hold cells behind inputs          240               120
Partition hold cells, all                   478               350
Partition cells                             31,609            31,470
Top cells                                   32,954            32,437
Top clock cells                             1,605             1,623
Partition setup, hold (flow report)         -0.006 / +0.033   +0.017 / +0.040
Partition setup, hold (sign-off, 130 MHz)   not run           +0.030 / +0.036
Top functional setup, hold (flow report)    -0.017 / +0.017   +0.180 / -0.007
Top setup, hold (sign-off, 130 MHz)         -0.016 / +0.025   +0.182 / +0.029
==========================================  ================  ================

The baseline's top fails the sign-off slack check at 130 MHz on an SRAM read
of ``u_aux_path`` and on the minimum period at the partitions' clock pins
(-0.0055 ns). This branch's top passes it. Both levels pass sign-off's
slack check at both grades (top setup +1.185 ns at 115 MHz), and its clocks
and electrical checks at 130 MHz.
The top's flow report reads hold -0.007 ns at the fast corner on ``link_clk``
registers of the link FIFO (``u_link_fifo.held_data``), which no partition
path reaches. That report extracts with the nominal rules, and sign-off reads
the same layout's worst hold as +0.029 ns.

Every partition change gives the top new timing views, so the top is
synthesized and placed anew, and the mean arrival at its own registers moved
by up to 0.11 ns at the fast corner between builds. To separate the two, the
top was also built from the tree stage on, with each partition's views, on
two fixed placements: the baseline's (P0) and the first trial's (P1).

==========================================  ========  ========
Top hold cells into partition inputs        P0        P1
==========================================  ========  ========
Baseline partition                          521       86
Root at the pin                             472       11
Root at the pin, input gates moved          369       10
This branch                                 306       10
==========================================  ========  ========

On P0 the top's registers that feed the partitions came 0.03 to 0.05 ns
earlier at the fast corner than on P1, and the skew into the partitions
stayed at +0.019 ns. The count follows the fast corner's skew only roughly:
306 and 369 cells near +0.02 ns on P0, 86 at +0.020 ns on P1, 10 or 11 at
-0.01 ns and below there, and 470 to 520 at +0.067 ns and above. In this
branch's own build the skew into ``u_part2`` is -0.019 ns at the fast corner
and into the other three -0.05 to -0.06 ns.

Open items
----------

* On a placement like P0 the partitions' input registers still need about
  0.04 ns more at the fast corner. Delaying the top's register tree by that
  much needs one or two ``sg13g2_buf_16`` at its root, about 0.02 mW each at
  130 MHz by the typical library, not a delay per register. On placements
  like P1 the ``po_`` paths would then need padding, so the delay would have
  to be set per build from the tree stage's own figures. This has not been
  built.
* The whole sign-off has not been run on these layouts. Only the slack,
  clocks and electrical checks were.
