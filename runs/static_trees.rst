Static trees
============

``scan_en`` reaches every scan flop's scan enable and every clock gate's test
enable, 5,289 pins in a partition and 8,677 at the top. The resets behind the
test-mode multiplexers and the top's frame FIFO read-row enables each reach
one to two hundred. Before this change the flow left these nets to the
repairs. The slew repair at the resize stage buffered them by slew and load,
and the timing repair behind the clock tree then stacked rebuffers on top,
because the layout constraints time ``scan_en`` and the resets at the core
clock. The partition's ``scan_en`` carried 1,015 buffers at the global route
against a least tree of 758, and the top's 2,284 against 1,241.

The fix builds each such tree by plan after global placement and keeps the
repairs off it (doc/physical.rst, Static trees). This record compares a build
of this branch with a build of ``d077e52``, the commit that the branch starts
from, made with the flow as it stood there.

How the figures were made
-------------------------

Both builds ran ``make part-final part-views`` and then ``make top-final`` on
a clean checkout, so each top uses its own build's partition views. The
baseline was built in a clone of ``d077e52``. This branch was built at
``6319883``, and the later commits add only the report target and this
record.

* Cells by kind come from ``scripts/cell_kinds.tcl``, as ``make breakdown``
  runs it. Every cell but fill cells and macros is counted, spares and their
  tie cells included.
* Loads and buffers of each static net come from ``make static-nets``, which
  walks a net through the flow's buffers to its loads. The baseline's figures
  come from the same target with ``PART_RESULTS`` and ``TOP_RESULTS`` set to
  the baseline's results.
* The partition's slack is the flow's own stage report (``grt.txt`` and
  ``final.txt``) with the layout constraints. The top's comes from
  ``flow/top/report_stage.tcl`` with each mode's 130 MHz constraints, as
  ``make top-stages`` runs it, on global-route estimates at ``5_1_grt`` and
  the layout's own extraction at ``6_final``.
* Sign-off figures come from ``signoff run`` with ``--only
  slack,electrical,placement`` on this branch's final layouts, at both grades
  of both levels.

Static nets
-----------

Buffers on each net at the global route. The floor is the least tree under
the fanout limit of 8, with the driver taking the last eight.

=======================================  =====  =====  ========  =========
Nets                                     Loads  Floor  Baseline  Planned
=======================================  =====  =====  ========  =========
Partition ``scan_en``                    5,290  758    1,015     760
Partition reset                          200    29     56        34
Top ``scan_en``                          8,677  1,241  2,284     1,249
Top read-row enables, placed (13 nets)   2,949  420    645       n/a
Top read-row enables (13 nets)           3,175  449    n/a       455
Top resets (16 and 17 nets)              405    56     145       199
Top ``test_mode``                        21     3      28        38
=======================================  =====  =====  ========  =========

Each net's planned tree comes out exactly at its floor, and the repairs add at
most 8 buffers beside it, the port buffer counted, except at the top's
resets. The read-row
enables differ between the builds, because the top's synthesis reads the
partition's views, so the table gives the baseline's enables at placement,
where all 13 are still found by the report. At the baseline's global route
the report finds only 10 of them behind the timing repair's cells. The 16
top resets of this build carry 27 tree buffers on the two resets of 86 and
93 loads. The 14 smaller ones, like ``test_mode``, are left to the repair.

Cells
-----

Cells by kind on each level:

==================  ========  ========  ========  ========
Kind at 5_1_grt     Partition           Top
------------------  ------------------  ------------------
\                   Baseline  Planned   Baseline  Planned
==================  ========  ========  ========  ========
rebuffer            787       396       3,439     1,476
remap               240       257       177       29
hold                395       404       705       496
fanout              2,592     1,887     4,084     3,066
tree                0         787       0         1,717
clock               981       1,046     1,605     1,642
total               31,526    31,283    32,940    31,479
total at 6_final    31,609    31,312    32,954    31,491
==================  ========  ========  ========  ========

Of the other kinds, logic moved by 25 cells in the partition and by 113 at
the top, whose synthesis read the new partition views, and the rest by 10
cells or fewer. The partition loses 243 cells at the global route and the top
1,461.

Timing and route
----------------

=============================================  ==========  ==========
Figure                                         Baseline    Planned
=============================================  ==========  ==========
Partition setup at 5_1_grt (ns)                -0.014      +0.072
Partition hold at 5_1_grt (ns)                 +0.025      +0.000
Partition overflow at 5_1_grt                  0           0
Partition setup at 6_final (ns)                -0.006      +0.081
Partition hold at 6_final (ns)                 +0.033      +0.033
Partition utilization at 6_final               54%         54%
Top functional setup at 5_1_grt (ns)           +0.045      +0.026
Top shift setup at 5_1_grt (ns)                +4.816      +4.969
Top overflow at 5_1_grt                        0           0
Top functional setup at 6_final (ns)           -0.017      +0.180
Top shift setup at 6_final (ns)                +4.731      +4.878
Top hold at 6_final, functional, shift (ns)    +0.017,     +0.036,
                                               +0.035      +0.042
=============================================  ==========  ==========

The partition's worst path in the layout constraints runs from ``test_mode``
through the reset multiplexer and the reset tree to a recovery check, in both
builds. On the final top, recovery holds +1.43 ns and removal +0.24 ns in the
functional mode. The partial sign-off runs of this branch passed placement,
electrical and slack:

===============  ==========  ==========  ==========
Run              Setup (ns)  Hold (ns)   Cell area
===============  ==========  ==========  ==========
slc_part_130     +0.085      +0.025      0.575 mm2
slc_part         +1.088      +0.025      0.575 mm2
slc_top_130      +0.166      +0.024      0.781 mm2
slc_top          +1.169      +0.024      0.781 mm2
===============  ==========  ==========  ==========

``make spare-report`` passed on both levels and ``make part-check`` found
every chain whole.

Buffer size
-----------

The first build sized the trees for 0.6 ns of slew, which put
``sg13g2_buf_1`` on almost every leaf. At the top's global route the
scheduler's reset then missed recovery by 0.03 ns, with its two tree levels
taking 0.23 and 0.42 ns. At 0.3 ns the leaves are ``sg13g2_buf_2`` and the
top's worst recovery slack at the global route is +1.46 ns. The partition's
tree cells stayed the same, but its other cells at the global route went from
30,986 to 31,283, most of it fanout (1,590 to 1,887) and remap cells (0 to
257), so a build varies by about 300 cells in the partition whenever the
placement changes a little.

Open items
----------

* The top's small resets carry more cells than in the baseline (199 against
  145 on all resets). Most of them stand on the net from a reset stage to its
  multiplexer and on to the loads, which the placement spreads over the die.
  Planned or not, these nets came out
  alike (144 cells planned, 154 repaired, in two builds of this branch). In
  one build, 27 repeaters stood between the scheduler's release stage and its
  multiplexer.
  Placing each release stage and its multiplexer at its loads was not tried.
* The partitions' clock branch at the top is built against the partition's
  insertion delay, which this partition's tree shortened by about 0.2 ns. The
  branch then came out with 0.67 to 1.1 ns of skew across the four partition
  clock pins, against 5 ps in the baseline. The same top flow on the
  baseline's partition views gave 3 ps. In one build this left ``scan_out``
  0.31 ns short at the global route. The final layouts meet setup, but the
  cause lies with the top's clock tree and was not followed further.
* No whole sign-off run was made, so the checks outside placement,
  electrical and slack are not shown here.
* Neither level reaches the release's bound on cells with this change alone
  (31,312 against 29,000 and 31,491 against 31,000 at ``6_final``).
