Runs
====

Each row is one run of the flow at the commit named in its record. Figures
at placement are at the slow corner with the grade's derates and the clock
uncertainty, with ideal clocks, and the hold figure is at the fast corner
before any hold repair. Area is the standard-cell area without the SRAMs.

====================================  ==============  ========  =======  =======  ==========  =====  ==============
Run                                   Stage reached   WNS (ns)  TNS      Hold     Overflow    DRC    Cell area
====================================  ==============  ========  =======  =======  ==========  =====  ==============
`part-lanes`_ (6 lanes)               synthesis       -0.82     -79.0    n/a      n/a         n/a    0.708 mm2
`part-lanes`_ (8 lanes)               synthesis       n/a       n/a      n/a      n/a         n/a    29,071 cells
`part-place`_                         placement       +0.82     0.00     -0.56    n/a         n/a    0.813 mm2
`top-place`_                          global route    +0.77     0.00     -0.61    131 (res.)  n/a    0.573 mm2
`part-backend`_                       sign-off        +0.977    0.00     +0.063   0           0      0.570 mm2
`top-backend`_                        GDS             +0.498    0.00     +0.021   0           0      0.830 mm2
`outline-54`_ (partition)             sign-off        +0.910    0.00     +0.081   0           0      0.570 mm2
`outline-54`_ (top)                   sign-off        +0.354    0.00     +0.074   0           0      0.816 mm2
`corner-parasitics`_ (top)            GDS             +0.354    0.00     +0.074   n/a         n/a    0.816 mm2
`top-trunks`_                         sign-off        +0.413    0.00     +0.071   0           0      0.824 mm2
`release-1.0`_ (partition)            release         +0.910    0.00     +0.081   0           0      0.570 mm2
`release-1.0`_ (top)                  release         +0.388    0.00     +0.080   0           0      0.814 mm2
`cell-breakdown`_ (partition)         release         n/a       n/a      n/a      n/a         n/a    30,961 cells
`cell-breakdown`_ (top)               release         n/a       n/a      n/a      n/a         n/a    36,933 cells
`hold-margin`_                        timing only     n/a       n/a      n/a      n/a         n/a    n/a
`top-ir-feed`_                        IR check        n/a       n/a      n/a      n/a         n/a    n/a
`release-1.1`_ (partition)            release         +0.527    0.00     +0.044   0           0      0.566 mm2
`release-1.1`_ (top)                  release         +0.238    0.00     +0.014   0           0      0.770 mm2
`release-1.2-eco`_ (partition)        layout ECO      +0.472    0.00     +0.044   n/a         0      n/a
`release-1.2-eco`_ (top)              layout ECO      +0.239    0.00     +0.014   n/a         0      n/a
`release-1.2`_ (partition)            release         +0.472    0.00     +0.044   n/a         0      0.568 mm2
`release-1.2`_ (top)                  release         +0.239    0.00     +0.014   n/a         0      0.771 mm2
`eco-bench`_                          testbench       n/a       n/a      n/a      n/a         n/a    n/a
`eco-model-figures`_                  model           n/a       n/a      n/a      n/a         n/a    n/a
`config-reset`_                       testbench       n/a       n/a      n/a      n/a         n/a    n/a
`reset-stages`_                       placement       -3.66     -526.35  -0.65    n/a         n/a    n/a
`top-tree`_ (130 MHz)                 global route    +0.160    0.00     +0.047   0           n/a    0.773 mm2
`speed-130`_ (partition)              global route    +0.017    0.00     n/a      0           n/a    n/a
`speed-130`_ (top)                    global route    +0.209    0.00     n/a      0           n/a    n/a
`release-2.0`_ (part 130, 553338a)    release         +0.117    0.00     +0.036   0           0      0.572 mm2
`release-2.0`_ (part 115, 553338a)    release         +1.120    0.00     +0.036   0           0      0.572 mm2
`release-2.0`_ (top 130, 553338a)     release         +0.203    0.00     +0.020   0           0      0.788 mm2
`release-2.0`_ (top 115, 553338a)     release         +1.206    0.00     +0.020   0           0      0.788 mm2
`release-2.0`_ (part 130, 8efc56c)    release         +0.117    0.00     +0.036   0           0      0.572 mm2
`release-2.0`_ (part 115, 8efc56c)    release         +1.120    0.00     +0.036   0           0      0.572 mm2
`release-2.0`_ (top 130, 8efc56c)     release         +0.203    0.00     +0.020   0           0      0.788 mm2
`release-2.0`_ (top 115, 8efc56c)     release         +1.206    0.00     +0.020   0           0      0.788 mm2
`release-2.1`_ (part 130)             release         +0.070    0.00     +0.035   0           0      0.575 mm2
`release-2.1`_ (part 115)             release         +1.073    0.00     +0.035   0           0      0.575 mm2
`release-2.1`_ (top 130)              release         +0.171    0.00     +0.029   0           0      0.803 mm2
`release-2.1`_ (top 115)              release         +0.500    0.00     +0.029   0           0      0.803 mm2
`release-2.2-eco`_ (part 130)         layout ECO      +0.070    0.00     +0.035   n/a         0      0.575 mm2
`release-2.2-eco`_ (part 115)         layout ECO      +1.073    0.00     +0.035   n/a         0      0.575 mm2
`release-2.2-eco`_ (top 130)          layout ECO      +0.171    0.00     +0.029   n/a         0      0.803 mm2
`release-2.2-eco`_ (top 115)          layout ECO      +0.500    0.00     +0.029   n/a         0      0.803 mm2
`release-2.2`_ (part 130)             release         +0.070    0.00     +0.035   n/a         0      0.575 mm2
`release-2.2`_ (part 115)             release         +1.073    0.00     +0.035   n/a         0      0.575 mm2
`release-2.2`_ (top 130)              release         +0.171    0.00     +0.029   n/a         0      0.803 mm2
`release-2.2`_ (top 115)              release         +0.500    0.00     +0.029   n/a         0      0.803 mm2
`eco-bench-2.2`_                      testbench       n/a       n/a      n/a      n/a         n/a    n/a
`power-units`_                        power table     n/a       n/a      n/a      n/a         n/a    n/a
`tie-sharing`_ (part 130)             final database  +0.112    0.00     +0.035   0           n/a    30,735 cells
`tie-sharing`_ (top 130)              final database  -0.156    -0.16    +0.013   0           n/a    32,415 cells
`static-trees`_ (part 130)            GDS             +0.085    0.00     +0.025   0           n/a    0.575 mm2
`static-trees`_ (top 130)             GDS             +0.166    0.00     +0.024   0           n/a    0.781 mm2
`part-tree`_ (partition 130)          timing only     +0.030    0.00     +0.036   n/a         n/a    31,470 cells
`part-tree`_ (top 130)                timing only     +0.182    0.00     +0.029   n/a         n/a    32,437 cells
`release-2.3-layout`_ (base part)     GDS             +0.007    0.00     +0.015   n/a         n/a    31,609 cells
`release-2.3-layout`_ (base top)      GDS             -0.016    -0.05    +0.025   n/a         n/a    32,954 cells
`release-2.3-layout`_ (part)          GDS             +0.198    0.00     +0.027   n/a         n/a    30,103 cells
`release-2.3-layout`_ (top)           GDS             +0.066    0.00     +0.033   n/a         n/a    30,380 cells
`release-2.3`_ (part 130)             release         +0.198    0.00     +0.027   n/a         0      0.566 mm2
`release-2.3`_ (part 115)             release         +1.201    0.00     +0.027   n/a         0      0.566 mm2
`release-2.3`_ (top 130)              release         +0.068    0.00     +0.039   n/a         0      0.771 mm2
`release-2.3`_ (top 115)              release         +1.071    0.00     +0.039   n/a         0      0.771 mm2
====================================  ==============  ========  =======  =======  ==========  =====  ==============

The back-end rows give the sign-off command's slack on the final layout, hold
at the fast corner, and the router's violations. The layout ECO rows give the
same from checks run with ``--only`` on the ECO'd layouts, and the release
1.2 rows those of the whole sign-off runs of ``slc_part-eco`` and
``slc_top-eco``. The testbench and model rows of the changes hold no layout,
nor does the configuration reset row. The synthesis slack comes from ideal clocks and fan-out wire loads before any
repair. "res." marks overflow against the reserved routing capacity only,
with no global-route cell over its physical tracks.
The hold-margin row times the release 1.0 layouts again, endpoint by
endpoint against sign-off, and builds nothing.
The IR check row judges the release 1.0 layout again with the straps fed
at their ends and gives only the drop.
The 130 MHz rows of the starting point give the worst functional slack on
the global routes after the flow's repairs, by the path-class report, of the
merged sources laid out with release 1.1's flow. The release 2.0 rows give
the sign-off command's slack of each configuration on the one final layout,
made at 130 MHz, in the release runs of ``553338a`` and ``8efc56c``, which
built the same layout. The release 2.1 rows give the same for the layout
with spare cells, in the release run of ``a944830``; its cell area counts the
spares and their tie cells. The release 2.2 ECO rows give the sign-off
command's slack of release 2.2's four ECO configurations, ``slc_part_130_eco``,
``slc_part_eco``, ``slc_top_130_eco`` and ``slc_top_eco``, in the runs of their
own from its patched copy that wrote their rows of runs/signoff.csv, and the
router's check of the spliced partition. The release 2.2 rows give the same
configurations' slack in the release run of ``1e49b41``, whose DRC is the
sign-off command's on the GDS. Those configurations, the patched copy and the
ECO stage retired in release 2.3 and stand only at ``1e49b41``.
The static trees rows give the sign-off command's slack from runs with
``--only slack,electrical,placement`` on the final layouts, and the overflow
of the global route.
The top-tree row gives the top at a core period of 7.692 ns after the global
route stage's repair, functional setup at the slow corner and hold at the
fast one from the flow's stage report.

The partition tree rows give the sign-off command's slack check alone at
130 MHz on the final layouts of ``38622c1``, with every placed cell counted.

The release 2.3 rows give the sign-off command's slack of each configuration
in the release run of ``4fc70d7``, whose DRC is the sign-off command's on the
GDS. The release 2.3 layout rows give the sign-off command's slack at 130 MHz
from runs with ``--only corners,parasitics,slack,electrical,clocks,power`` on
the base build of ``d077e52`` and on the release layout built from
``0696208``, with every placed cell counted.

The reset stages row places the top on the stand-in partition, so it
compares only with the placement of the commit before it in its record.

The tie sharing rows give the sign-off command's slack from runs of the slack
check alone on the final layouts of both levels, built from scratch on that
branch, and no detailed-route check.

The hand-off's mode constraints were written and checked on release 1.0's
layout in `handoff-constraints`_, which built no layout.

.. _part-lanes: part_lanes.rst
.. _part-place: part_place.rst
.. _top-place: top_place.rst
.. _part-backend: part_backend.rst
.. _top-backend: top_backend.rst
.. _outline-54: outline_54.rst
.. _corner-parasitics: corner_parasitics.rst
.. _top-trunks: top_trunks.rst
.. _release-1.0: release_1_0.rst
.. _cell-breakdown: cell_breakdown.rst
.. _hold-margin: hold_margin.rst
.. _top-ir-feed: top_ir_feed.rst
.. _release-1.1: release_1_1.rst
.. _release-1.2-eco: release_1_2_eco.rst
.. _release-1.2: release_1_2.rst
.. _eco-bench: eco_bench.rst
.. _eco-model-figures: eco_model_figures.rst
.. _config-reset: config_reset.rst
.. _top-tree: top_tree.rst
.. _part-tree: part_tree.rst
.. _speed-130: speed_130.rst
.. _release-2.0: release_2_0.rst
.. _release-2.1: release_2_1.rst
.. _release-2.2-eco: release_2_2_eco.rst
.. _release-2.2: release_2_2.rst
.. _handoff-constraints: handoff_constraints.rst
.. _reset-stages: reset_stages.rst
.. _eco-bench-2.2: eco_bench_2_2.rst
.. _power-units: power_units.rst
.. _tie-sharing: tie_share.rst
.. _static-trees: static_trees.rst
.. _release-2.3-layout: release_2_3_layout.rst
.. _release-2.3: release_2_3.rst

RTL freeze
----------

The RTL is frozen at commit ``c557963``, the last change to rtl/. Both levels'
layouts and the partition's sign-off were built from it. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded
here. The outlines that join the limits at the freeze are derived in
doc/physical.rst: ``die_area_um2`` is 1,567,649 for ``slc_part`` and
8,954,304 for the L of ``slc_top``, whose bounding box (10,930,639 um2) is
what the sign-off command reports. They follow the partition's resizing for
its final utilization (outline_54.rst), which changed no RTL.

Releases 1.0 and 1.1 were built from that RTL, and release 1.2 laid its change
into their layouts from a patched copy (release_1_2_eco.rst). Commit
``6898d7e`` changed rtl/ for the first time since the freeze: it applied
release 1.2's change to the sources, whose reason was release 1.1's first
weight update of an echo that the auxiliary beams already carried, about 2 dB
of suppression (eco_model_figures.rst; its review is doc/design_review.rst,
DR-11 to DR-15). The base of release 2.0 is built from it.

After the merge of release 1.2's change, ``slc_config`` keeps the gate of
its active configuration open while the core reset is asserted, so that a
reset held low from power-up applies the configuration's reset values. The
reason is release 1.2's review, which found ``T`` and ``N0`` at 0 at block
0's configuration load after the testbench's first reset
(run record Configuration reset at block 0). Every layout from release 2.0 on
is built from it.

Commit ``6257540`` changes the RTL after the freeze. It adds a release stage
behind the core reset's synchronizer for every unit of the top region, every
spine bank and the partitions' path. Release 1.1's record found every worst
path before its setup repair in the reset distribution (run record Release
1.1, section Setup repair), and the record Reset release stages gives the
change and its runs.

Commit ``d077e52`` takes release 2.2's canceller bypass at ``mu`` 15 into
rtl/ and model/, as release 2.2's patches wrote them. Release 2.2 had kept
the change as patches beside release 2.1's locked sources and laid it into
release 2.1's partition as a metal-only ECO (run records Release 2.2
metal-only ECO and Release 2.2 change on the testbench, and design review
DR-22 to DR-25). Release 2.3 is built from it.
