Tie sharing
===========

Every register without a reset is a scan flop with a reset pin, because the
kit has none without, so its ``RESET_B`` is tied high. The SRAMs' test
inputs, bit masks and ``A_DLY`` are tied as well. The partition has 5,685
tied pins (5,218 high, 467 low) outside the spares, and the top has 8,506
(8,280 and 226). Under the fanout limit of 8 they need at least 653 and 59
tie cells in the partition and 1,035 and 29 in the top, to which the spares
add their own 90 and 135.

The runs below compare this branch with the baseline build of commit
``d077e52`` (the same commit with the flow as it was). Cell counts are those
of ``scripts/cell_kinds.tcl``, slack on the global routes and the final stage
is the flow's own report at the 130 MHz grade, and the sign-off figures come
from ``signoff run ... --only slack,electrical``.

Cause
-----

The floorplan's tie repair gives each tied pin a tie cell of its own. The
resize then merges ties that stand close, up to 8 pins a tie, and leaves the
rest. In the baseline partition that gave 934 ``tiehi``, 589 of them with 8
pins and 278 with one, and 467 ``tielo`` with one pin each. Every tie into an
SRAM input stays alone (662 pins in the partition, 315 in the top), and the
tree builder and the setup repair behind it part again any tie that is shared
between SRAM inputs, which the first trial of the fix showed (585 and 578 ties
made again, Log excerpts, Tie cells). A tie cell under dont_touch is left as
it is.

Fix
---

``flow/common/tie_share.tcl`` runs after the resize of both levels. It takes
every tied pin outside the spares, of each polarity and placement region, and
sweeps them along a Hilbert curve over the core. Each unassigned pin takes
its nearest free pins, up to 8, while the box round them stays within
100 um (half perimeter). One tie per group is kept, the one that served most
of its pins, placed amid them and held under dont_touch. The ties and nets
left without loads are deleted. ``flow/common/tie_share.mk`` holds the cells,
the fanout and the span. The script stops on a setting it cannot read, a
missing master, a tie net with a second driver, an unplaced load, or a tie
over the fanout limit afterwards, and it was seen to fail on each of a bad
fanout, a bad span, an unknown master and a held tie with 8 loads under a
limit of 4.

Results
-------

Partition, baseline against this branch:

==========================  ===============  ===============
Figure                      Baseline         Tie sharing
==========================  ===============  ===============
Tie cells, global route     1,491            831
Cells, global route         31,526           30,654
Setup, global route         -0.014 ns        +0.095 ns
Overflow, global route      0                0
Tie cells, final            1,491            831
Cells, final                31,609           30,735
Setup, final                -0.006 ns        +0.104 ns
Hold, final                 +0.033 ns        +0.036 ns
Sign-off setup              +0.007 ns        +0.112 ns
Sign-off hold               +0.015 ns        +0.035 ns
Utilization                 54%              54%
==========================  ===============  ===============

Of the 874 cells fewer at the final stage, 660 are tie cells. Most of the rest
come from the repairs behind the tree, with 554 rebuffer cells against the
baseline's 787 and 416 hold cells against 478. The partition's clock tree came
out with a latency of 1.00 to 1.10 ns against 1.18 to 1.31 ns, which its
timing views carry to the top. The sharing ends at 679 ``tiehi`` and 62
``tielo``, 29 above the floor, with the largest group spanning 99.9 um. The
spare report and the partition's scan chain check pass on the final layout.

Top, built by the baseline, by this branch on the baseline's partition views,
and by this branch on its own partition views:

==========================  ===============  ===============  ===============
Figure                      Baseline         Tie sharing,     Tie sharing
                                             baseline views
==========================  ===============  ===============  ===============
Tie cells, global route     1,640            1,261            1,269
Cells, global route         32,940           32,240           32,300
Setup, global route         +0.045 ns        +0.244 ns        -0.263 ns
Overflow, global route      0                0                0
Cells, final                32,954           32,245           32,415
Setup, final                -0.017 ns        +0.215 ns        -0.215 ns
Hold, final                 +0.017 ns        +0.014 ns        +0.016 ns
Sign-off setup              -0.016 ns        not run          -0.156 ns
Sign-off hold               +0.025 ns        not run          +0.013 ns
==========================  ===============  ===============  ===============

The top shares its ties into 1,101 ``tiehi`` and 33 ``tielo``, 70 above the
floor, because the groups keep within the span and within the spine banks'
regions. The clock tree stage moves some registers away from their ties, so
that a few tie nets span over 140 um at the global route (9 in the run on the
baseline's views, the widest 252 um, against 224 um in the baseline).

Open items
----------

The top of this branch fails sign-off setup at 130 MHz by 0.156 ns on
``u_part2/scan_out[0]`` to ``scan_out[8]``, one endpoint, which the route
repair's own timing read as met. The baseline top also fails, by 0.016 ns on
the aux SRAM reads and by 0.006 ns on the partition's minimum period. The same
top flow on the baseline's partition views came out 0.23 ns better than the
baseline by the flow's final report, and the top without tie sharing on this
branch's partition views passed sign-off setup (+0.129 ns) and missed hold by
0.002 ns. The port path therefore follows the partition's new views and how
the top's repairs respond to them rather than the top's ties, and it stays
open. Neither grade was signed off as a whole, and the 115 MHz grade, DRC, LVS
and the equivalence check were not run.
