Release 2.3 layout
==================

Release 2.3 lays both levels out again from a base that carries release
2.2's canceller bypass, and attacks release 1.1's own targets at the causes
that their breakdowns name: at most 29,000 placed cells in the partition and
31,000 in the top, a top own power below 17.69 mW and a partition power below
22.50 mW, both at 115 MHz. This record gives the builds that decided the
layout, from the base build with release 2.1's flow (the "before") to the
layout that the release run rebuilds. The fixes each have a record of their
own (run records Cell breakdown tables, Power by unit, Tie sharing, Static
trees and Partition clock tree), and the physical plan derives their sizes
(sections Clock across the boundary, Static trees, Tie cells and Spine
repeaters).

How the figures were made
-------------------------

Every build ran ``make part-final part-views`` and then ``make top-final`` on
a clean clone of the named commit, with a build folder of its own. Cells are
those of ``scripts/cell_kinds.tcl`` on ``6_final.odb``, every placed cell
counted, spares and their ties included. Slack and power come from the
sign-off command with ``--only corners,parasitics,slack,electrical,clocks,power``
(``signoff/slc_part_130.toml`` and the others), and the top's own power is its
report's figure, which leaves out the four partitions. The tables at both ends
are ``make breakdown-tables`` and ``make power-units``.

Builds
------

====================  ========  ========================================  =======  =======  ==============  ==============  ==============
Build                 Commit    What it adds                              Part     Top      Part setup,     Top setup,      Power, part
                                                                          cells    cells    hold at 130     hold at 130     and top own
                                                                                            MHz (ns)        MHz (ns)        at 115 MHz
====================  ========  ========================================  =======  =======  ==============  ==============  ==============
base (before)         d077e52   release 2.2's bypass in the sources,      31,609   32,954   +0.007, +0.015  -0.016, +0.025  22.962, 18.504
                                release 2.1's flow
first integration     cf28a2a   power changes in the RTL, tie sharing,    30,334   31,533   -0.014, +0.023  not judged      not judged
                                static trees
second integration    0a8c5d2   shorter partition tree, tree nets named   30,261   31,004   +0.047, +0.026  +0.263, +0.031  21.308, 16.581
                                apart from their buffers
release layout        0696208   spine repeaters, SRAM clock leaves one    30,103   30,380   +0.198, +0.027  +0.066, +0.033  21.340, 16.804
                                level higher
release commit        4fc70d7   supply pins of the trees' buffers         30,103   30,440   +0.198, +0.027  +0.068, +0.039  see Release
                                connected at placement                                                                      2.3
====================  ========  ========================================  =======  =======  ==============  ==============  ==============

The base build's top missed setup at 130 MHz by 0.016 ns on the top's 512x32
read (``u_aux_path.u_buffer.u_macro/A_DOUT[20]`` to its ``rdata`` register),
which has no cell between macro and register, and its partition met it by
0.007 ns on the same kind of path. The first integration missed the
partition's read by 0.014 ns, and its power check stopped: each static tree
net carried its buffer's name, which a Verilog module cannot hold twice, so
the sign-off command's netlist reader refused the final netlist
(``Cannot add cell `\tree_reset0_1_0' because a signal with the same name was
already created``) and read 788 tree nets without parasitics. Commit
``0a8c5d2`` names each net apart (``tree_reset0_1_0_net``). The spine
repeaters' own trial moved the top's read by 0.15 ns through the clock tree
alone, so the release layout hangs each SRAM's clock leaf one level higher
where the parent has room under the fanout limit. The four partition SRAMs
moved up, and the partition's read went from +0.047 to +0.198 ns at 130 MHz.
The top's two SRAMs share a leaf that is its parent's only load and kept it.

The release layout's top placed DEF could not be read by the early sign-off in
CI: 2,050 tree buffers and repeaters had open supply pins until a later stage
connected them, so the DEF named every connected supply pin, the partitions'
too, and the partition's abstract in that run has none. Commit ``4fc70d7``
connects them as they are made. Its partition is byte for byte the
``0696208`` build's, and its top, which the release run built, moved by 60
cells (30,440) with the same slack within 0.002 ns at 130 MHz (``--only``
slack run of the release build). The tables of the release layout (run record
Cell breakdown tables, folder r23) and the release run's figures are of that
build (run record Release 2.3).

Before and after
----------------

Release 2.1's figures come from its release run of ``a944830`` (run record
Release 2.1), the base build's from the build above, and release 2.3's from
its release run of ``4fc70d7`` (run record Release 2.3).

======================================  ==================  ==================  ==================
Figure                                  Release 2.1         Base build          Release 2.3
======================================  ==================  ==================  ==================
``slc_part`` placed cells               31,715              31,609              30,103
``slc_top`` placed cells                33,542              32,954              30,440
``slc_part`` power, 115 MHz             22.905 mW           22.962 mW           21.340 mW
``slc_part`` power, 130 MHz             25.883 mW           25.948 mW           24.115 mW
``slc_top`` own power, 115 MHz          18.89 mW            18.504 mW           16.821 mW
``slc_top`` own power, 130 MHz          21.29 mW            20.869 mW           18.966 mW
Setup at 130 MHz, partition and top     +0.070, +0.171 ns   +0.007, -0.016 ns   +0.198, +0.068 ns
Hold, partition and top                 +0.035, +0.029 ns   +0.015, +0.025 ns   +0.027, +0.039 ns
Setup at 115 MHz, partition and top     +1.073, +0.500 ns   +1.010, +0.987 ns   +1.201, +1.071 ns
======================================  ==================  ==================  ==================

Cells
-----

By kind (``scripts/cell_kinds.tcl``, run record Cell breakdown tables for
each kind's table by cause). The release 2.3 columns are the release run's
build of ``4fc70d7``:

========================  ======  ======  ======  ======  ======  ======
Kind                      2.1     base    2.3     2.1     base    2.3
                          part    part    part    top     top     top
========================  ======  ======  ======  ======  ======  ======
logic                     18,841  19,017  18,885  12,464  12,178  12,173
register                   5,239   5,240   5,241   8,597   8,597   8,597
tie                        1,483   1,491     828   1,622   1,640   1,249
fanout, slew, load         2,381   2,592   1,952   4,544   4,087   2,966
planned trees                  0       0     788       0       0   1,981
clock                        976     981     998   1,673   1,605   1,679
hold                         509     478     226   1,070     715     268
rebuffer and remap         1,503   1,027     402   3,060   3,616   1,011
port buffers and diodes      567     567     567     188     189     191
spares and other cells      216     216     216     324     327     325
total                     31,715  31,609  30,103  33,542  32,954  30,440
========================  ======  ======  ======  ======  ======  ======

Each fix removes rows of a table:

* Tie sharing takes the ties from 1,491 and 1,640 to 828 and 1,249, 25 and
  48 above their floors of 803 and 1,201 (ties table, every pin class).
* The static trees take ``scan_en`` from 1,015 and 2,284 cells, its tree and
  the rebuffers on it, to 761 and 1,247 against floors of 759 and 1,241, and
  the top's read-row enables to their floor (trees table, rows ``scan_en``
  and resets; rebuffers table).
* The spine repeaters take the broadcast buses' 586 repair cells at the top's
  global route to 323 repeaters and 70 repair cells (trees table, row
  broadcast buses).
* The shorter partition tree takes the boundary's hold buffers from 474 to 0
  at the top and from 236 to 49 in the partition (hold table, rows partition
  inputs). The SRAM leaves one level up take the partition's SRAM input hold
  buffers from 238 to 176.
* The power changes in the RTL add 8 clock gates in the partition and 3 at
  the top. Synthesis gives the partition 25,319 cells, against 25,657 for
  release 2.2's patched RTL, and the top 22,067.

The top meets its target with 560 cells to spare. The partition misses its
target by 1,103. Its breakdown puts the floor at 29,201 cells: 24,126 logic
cells and registers (18 of them spare flops), the other 216 spares, 318 port buffers, 249 port
diodes, the tie floor of 803, the fanout floor of 2,491 under the limit of 8
and the clock tree's 998. Of the fanout floor, 1,703 cells lie on data nets:
752 behind logic cells, 396 behind the weight engine's registers and 240
behind the lanes' (trees table, class other). Above the floor stand 226
hold buffers, 176 of them at SRAM inputs, 402 rebuffer and remap cells, 249
tree cells and 25 ties. The target therefore lies 201 cells below the floor
that this RTL and synthesis give, and only fewer cells from synthesis or
fewer high-fanout data nets can meet it. It stays in the pending list.

Power
-----

The partition meets its 22.50 mW at 115 MHz by 1.16 mW and the top's own
power its 17.69 mW by 0.87 mW in the release run. The tables by unit and group at both ends are
in the run record Power by unit. The changes, each behind a line of the
release 2.1 table, were the lanes' operands held at zero through the
canceller jobs of beats that the canceller leaves unchanged, the spine's
auxiliary pair multiplexer held between valid beats, and clock gates on the
canceller's correction and output parts, the decoder's header registers and
the scheduler's gap history. The top's own power at 115 MHz was 16.581 mW
in the second integration and 16.804 mW in the release layout, which adds
the spine repeaters. That difference was not broken down.

Clock across the boundary
-------------------------

``make clock-boundary`` on the release run's build of ``4fc70d7``, in ns:

===============================================  ===========  ===========
Arrival (late)                                   Slow         Fast
===============================================  ===========  ===========
Partition registers from the clock pin           1.287        0.535
Partition input registers from the clock pin     1.174        0.488
Partition clock pins in the top                  1.184-1.236  0.482-0.492
Top registers launching into the partitions      2.593        1.059
Partition input registers in the top             2.367        0.969
Partition registers launching ``po_``            2.485        1.026
Top registers capturing ``po_``                  2.618        1.063
===============================================  ===========  ===========

Into the partitions the capture registers see the clock 0.226 ns (slow) and
0.089 ns (fast) before the launch, and out of them 0.132 and 0.036 ns after.
The base build had +0.188 and +0.077 ns into the partitions, which is where
its 474 boundary hold buffers at the top came from.

Picture
-------

doc/images/slc_top_routed.png and doc/images/slc_part_routed.png show the
release layout's routed levels, made with ``make pictures`` from the release
layout's build.

What failed or was not checked
------------------------------

* The first integration's tree net names broke the sign-off command's
  netlist reader, as described above. The static trees' own runs had judged
  only slack, electrical and placement.
* The partial sign-off runs above judged no DRC, LVS, gate-level run,
  coverage or mutants. The release run judges them (run record Release 2.3).
* The spine repeaters' net from the ``bc_aux`` multiplexer's NAND4 down to the
  head repeater keeps up to 64 slew buffers, which moving the head part-way
  up that wire might save. It was not tried.
* Delaying the top's registers to meet the partitions was estimated, not
  built (physical plan, Clock across the boundary).
