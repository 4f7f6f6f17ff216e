Top clock tree
==============

``core_clk`` enters ``slc_top`` at the mouth of the output channel on the
south edge. ``flow/top/clock_root.tcl`` buffers it up the channel to a root
in the middle of the spine, and the tree builder builds the rest with the
settings of ``flow/top/cts.mk``. The four partitions' clock pins, the two
SRAMs, 86 clock gates and 618 free registers are the sinks of that tree, and
7,444 registers lie behind it. Release 1.1's tree reached its registers
0.5 ns later than release 1.0's at sign-off (3.03 against 2.52 ns), with more
stages, and the cause was not found (run record Release 1.1, Missed targets).
This record measures the tree of both releases and of the current sources at
130 MHz, gives the cause and the fix, and gives the fix's figures.

How the figures were made
-------------------------

Releases 1.0 (``14865ac``) and 1.1 (``f788a09``) were rebuilt in clean
worktrees with ``make part-final part-views`` and then ``make top-cts``, at
their own 115 MHz constraints. The current layout is a 130 MHz build of
``6898d7e``, whose top flow is that of ``0f32388``, with the core period
edited to 7.692 ns in both layout constraints. The fixed layout is this
branch with the same edit, built with ``make top-cts`` and then the global
route stage on that build's partition views. Both reach the clock tree from
the same placed database. The period edit is not committed.

``make top-tree`` reports a tree stage's database at the slow corner, with
placement estimates, the grade's derates and the layout constraints read with
the tree built. You can point it at another database with ``TOP_TREE_ODB``,
or at another build with ``TOP_BUILD``, which is how the releases' trees were
read. The stage count runs from a register's clock pin up to the clock port
and includes the rise buffer, the root and any clock gate.

The trials in the section on the cause rebuilt only the tree, with the flow's
clock root script and tree settings, on a run's placed database
(``3_place.odb``), and read the registers right after the builder, before the
clock repair. On the releases' own placements they gave 2.560 and 3.025 ns,
within 0.04 ns of the sign-off figures above.

The tree in 1.0, 1.1 and now
----------------------------

Read from each run's ``4_cts.odb`` with ``make top-tree``, in ns and um.

=====================================  ============  ============  ============
Figure                                 1.0           1.1           Now, 130 MHz
=====================================  ============  ============  ============
Registers, mean arrival                2.345         2.744         2.687
Registers, least and largest           2.243, 2.521  2.619, 2.837  2.566, 2.829
Stages, mean (least to largest)        11.2 (10-13)  14.2 (12-16)  13.9 (12-16)
Cells on the registers' paths          1,582         1,512         1,674
Partition clock pins, mean             1.019         1.355         1.286
SRAM clock pins, mean                  2.248         2.540         2.520
Root output                            0.523         0.490         0.491
Root from the clock pin                1,056         1,051         1,050
Root from the register centroid        1,295         1,322         1,323
Register centroid                      (2456, 1318)  (2426, 1306)  (2419, 1300)
=====================================  ============  ============  ============

The clock pin stands at (3481.4, 0.6) and the rise buffer 479 um above it in
every run. The root lies 1.3 mm east of the register centroid in all three,
so its place did not change between the releases.

Cause
-----

The tree settings, the clock scripts and the clock network before the tree
are the same in 1.0 and 1.1: 86 gates, 7,442 registers, the two SRAMs and the
four partition pins on ``core_clk``. The extra stages lie above the clock
gates. Right after the builder, a register sees 3.55 stages below its gate
in 1.0 and 3.47 in 1.1, but 7.93 and 11.05 from the gate up, and the earliest
gate's clock pin is reached at 1.65 and 1.91 ns.

The partitions' timing views carry their internal clock tree as an insertion
delay, 1.23 to 1.36 ns at the slow corner for pin slews under 0.1 ns in the
three runs' views. The current one gives 1.3 ns, about 1.44 ns with the
grade's late derate. The builder balances the registers against the
partition pins plus that delay. In every tree built with the pins on it, the
registers' mean lies within 0.15 ns of the pins' mean plus the derated delay,
so the registers come as late as the builder makes the partition pins. It
hangs the pins on the upper branches of the register tree, and where it hangs
them depends on the placement.

Taking the four pins off the tree before the builder runs shows the
registers' own tree. It did not grow between the releases:

==================================  ===========  ===========  ===========
Trial on the placed database        1.0          1.1          Now
==================================  ===========  ===========  ===========
As the flow builds it               2.560        3.025        2.957
Partition pins on that tree         1.148        1.527        1.472
Partition pins off the tree         2.458        2.243        2.320
Stages with the pins off            9.9          9.5          9.6
==================================  ===========  ===========  ===========

On 1.0's placement the builder hung the pins early. It weighs the data paths
when it shapes a tree, and 1.0's placement carried the placement's setup
repair. With the builder told to ignore the data paths, with a 30 ns period
during the build, or with the port paths untimed, the same placement gave
3.148, 3.175 and 2.969 ns. Release 1.1 dropped the placement's repair
buffers and its setup repair (run record Release 1.1, Where the layout spent
cells). With either put back into 1.1's flow, the tree came to 2.732 and
2.887 ns. The short tree of 1.0 thus came from the timing of its placement,
and any placement can move the registers by as much as the partition pins
move.

These trials left the tree long, which rules out the partition views, the
test ports, the SRAMs and the root's place:

=========================================================  ==========
Trial                                                      Registers
=========================================================  ==========
1.1's placement with 1.0's partition views                 3.228
1.0's placement with 1.1's partition views                 2.638
1.1's placement with the test ports held low               3.025
The current placement without the SRAMs on the tree        2.952
The current placement with the root at x = 2,600 um        2.806
The current placement with the root at x = 2,400 um        3.043
=========================================================  ==========

1.1's views are 0.07 ns faster inside than 1.0's, so the views did not make
1.1's tree longer.

Fix
---

``flow/top/clock_root.tcl`` now takes the partitions' clock pins off the
root's net before the builder runs, so that the builder balances only the
registers, gates and SRAMs. At the start of ``flow/top/clock_repair.tcl`` the
pins join the clock pin's net again behind a ``buf_16`` of their own
(``clock_partitions``) just above the rise buffer, and the builder gives that
buffer's net a tree of its own with ``SLC_PARTITION_CTS_ARGS``. It aims at the
same slew and keeps the builder's default skew bound, so that the two nearer
partitions are not held back to the two farther ones. The pins then come as
early as their distance from the clock pin allows. Without any partition pin
on the root's net the clock root script stops. ``scripts/cell_kinds.tcl``
counts the new buffer as a clock cell.

Lines from the fixed build::

    clock_root: 4 partition clock pins wait for their own branch
    clock_repair: 4 partition clock pins on clock_partitions75594
    tree_report: core_clk registers 7444, mean 2.176, min 2.065, max 2.368 ns
    tree_report: core_clk partition pins 4, mean 0.970, min 0.903, max 1.039 ns
    tree_report: core_clk stages to the registers 7444, mean 9.588, min 9.000, max 10.000
    tree_report: clock_partitions75599 at (3476.4, 478.2), 483 um from the pin, 1879 um from the centroid, out at 0.361 ns

The same split on the releases' placements gave 2.492 ns (1.0) and 2.277 ns
(1.1) right after the builder, with the partition pins at 1.166 and 1.177 ns.

Figures at 130 MHz
------------------

Setup is at the slow corner and hold at the fast corner, in the functional
mode from ``flow/top/report_stage.tcl`` on each stage's database. Cells are
counted by name as ``make breakdown`` counts them, and the cell area is that
of the standard cells in the database.

==========================================  =============  =============
Figure                                      Now            Fixed
==========================================  =============  =============
Registers, mean arrival (tree stage)        2.687 ns       2.176 ns
Registers, largest less least               0.263 ns       0.303 ns
Stages to the registers, mean               13.9           9.6
Partition pins, mean arrival                1.286 ns       0.970 ns
Partitions' registers less ours, estimate   +0.04 ns       +0.23 ns
Setup, tree stage                           +0.065 ns      -0.160 ns
Hold, tree stage                            +0.033 ns      +0.042 ns
Setup, global route                         +0.010 ns      +0.160 ns
Hold, global route                          +0.030 ns      +0.047 ns
Hold buffers, tree stage                    284            241
Hold buffers, global route                  366            245
Clock cells, global route                   1,848          1,738
Trunk nets under the grade's rule           723            627
Placed cells, global route                  31,698         31,576
Cell area, global route                     769,131 um2    773,205 um2
==========================================  =============  =============

The estimate of the partitions' registers is the mean pin arrival plus the
derated view delay of 1.44 ns, less the registers' mean. The shift mode's
setup at global route fell from +2.660 to +1.509 ns on a reset path, which
is still far from its margin. The stage report lines::

    report_stage: 5_1_grt        func  setup   0.010 tns     0.000 hold_slow   0.133 hold_fast   0.030 hold_tns    0.000
    report_stage: 5_1_grt        func  setup   0.160 tns     0.000 hold_slow   0.198 hold_fast   0.047 hold_tns    0.000

The first is the current layout and the second the fixed one. The fixed
tree stage misses setup by 0.160 ns on ``u_part2`` to ``scan_out[8]``, whose
budget follows the registers' mean arrival while the partition's clock moved
less. The repair on the global routes mends it.

What was not checked
--------------------

Neither layout was taken past global route, so detailed routing, extraction,
sign-off's clock figures and the typical corner's clock-pin slew were not
checked at 130 MHz. The current layout's own detailed route had stopped when
the machine ran out of memory. The partitions' internal arrival is an
estimate from their views, and the fixed tree leaves the partitions' registers
about 0.2 ns later than the top's, against 0.04 ns before. ``link_clk``, whose
tree was not changed, came 0.1 ns later (1.096 against 0.991 ns) with the new
build. Why the builder hung the partition pins early on 1.0's placement is
known only from the trials above, and two of 1.1's placement changes each
moved the tree only part of the way back.
