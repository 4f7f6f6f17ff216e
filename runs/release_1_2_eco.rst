Release 1.2 layout ECO
======================

Release 1.2 changes both covariance averages to fold with a step of one half,
``avg + ((sum - avg) >>> 1)``: ``avg_R`` in the top's ``slc_aux_cov``
(register ``ram_wdata``) and ``avg_r`` in the partition's ``slc_cross_cov``
(register ``wdata_q``). In the partition a beam's ``avg_r`` also restarts
from the block's sum when the block before updated its noise estimate, which
adds ``u_detector.pending[7:0]`` and ``u_cross_cov.restart[7:0]``. The change
is laid into the routed databases of release 1.1 at both levels, so that the
signed-off placement, clock tree, pins and outline stay as they are.

Running the ECO
---------------

You need the frozen build of release 1.1 in ``build/`` (``build/part`` and
``build/top`` up to their final databases and views). From a clean checkout:

.. code-block:: sh

   make eco-part eco-part-timing eco-part-equivalence eco-part-check eco-part-scan
   make eco-top eco-top-timing eco-top-equivalence eco-top-checks eco-top-scan

The whole sequence took 4 minutes 41 seconds. A second run into another
build folder (``ECO_BUILD`` and ``ECO_TREE`` set on the command line) gave
the same netlists, DEF, parasitics, views and chain tables at both levels.
The products are:

===================================  ===========================================================
File                                 Contents
===================================  ===========================================================
``build/eco/part/synth/slc_part.v``  Patched partition netlist (``files.synth`` of the ECO)
``build/eco/top/synth/slc_top.v``    Patched top netlist, synthesized against the ECO'd views
``build/eco/LEVEL/final/``           ``odb``, ``def``, ``gds``, ``v``, ``sdc`` and the slow, typ
                                     and fast SPEF (the top's GDS is merged with the ECO'd
                                     partition's)
``build/eco/part/views/``            Timing view of each corner, netlist and the frozen LEF
``build/eco/top/views/``             The top's LEF, timing view of each corner and netlist
``build/eco/LEVEL/scan_chains.txt``  Chain table with the new flops in place
===================================  ===========================================================

Each sign-off configuration is the release one with the ECO's files and a
``[frozen]`` table that starts from the level's frozen final DEF and excepts
the new flops, their clock leaf buffers and the swept cells. Run it from the
patched copy (``build/eco/tree``), whose RTL the design checks read.

How the cones are copied
------------------------

Both levels are synthesized in the patched copy of the project by the frozen
synthesis rules, the top against the ECO'd partition's views.
``flow/eco/cone_patch.py`` then reads the patched netlist and the netlist of
the frozen final database. For each changed register and each new one, it
walks the fan-in of the data pin back to registers, macros and ports, which
it finds in the layout by register name. It then goes forward from these
leaves and reuses a gate of the layout where one of the same function
already sits on the same nets, looking through the layout's buffers. Every
other gate is listed for copying under a new name, and new flops get their
scan twins.

``flow/eco/eco.tcl`` runs in the layout tool on the frozen routed database.
It removes the fill cells, adds the listed cells and nets, rewires the data
pins of the changed registers and sweeps the old gates that then drive
nothing, with their diodes. The new cells start at the mean place of their
neighbours and are legalized with every other cell locked. The copied cones
come unsized from synthesis, so they are repaired on placement estimates
with every cell and net of the start marked dont_touch, then routed
incrementally, extracted with the sign-off rules and checked again. A second
repair of the same kind runs only where the new logic misses the release 1.1
route margins (0.05 ns setup, 0.03 ns hold). It was not needed at either
level. Fill goes back last.

=============================  ================  ==================
Figure                         ``slc_part``      ``slc_top``
=============================  ================  ==================
Registers changed              64 (``wdata_q``)  64 (``ram_wdata``)
New flops                      16                2
Gates copied                   883               583
Gates of the layout reused     81                60
Cells added                    1,152             693
Cells removed                  1,037             570
Cells resized                  0                 0
Cells moved                    0                 0
Nets rerouted by the ECO       1,765             1,034
Nets rerouted, sign-off count  2,924             1,693
=============================  ================  ==================

Cells added counts the copied gates, the new flops and tie cell, the repair's
buffers and the clock leaf buffers. The sign-off command counts more nets
rerouted than the ECO, since it also counts the nets whose wires the router
moved around the new ones.

The top gets two new flops that the plan did not expect. With the quarter
step, bit 1 of ``u_aux_cov.real_diff`` and ``imag_diff`` was never read, and
synthesis left those registers out. The half step reads it, so
``u_aux_cov.real_diff[1]`` and ``u_aux_cov.imag_diff[1]`` are added as the
partition's flops are.

Hookups
-------

Within 60 um of the new flops, every leaf of the tree that clocks their
neighbours, at their depth and polarity, already drives 8 loads, the Liberty
fanout limit.
This holds for the partition's core_clk leaves and for the top's gated leaves
of ``u_aux_cov``. Each new flop therefore hangs on a new leaf buffer, a copy
of the nearest full leaf's driver on that leaf's parent net, which has room,
so that its clock arrives with its neighbours'. The reset and scan enable
take the nearest leaf of their trees with room within 150 um, or else a new
leaf buffer in the same way. Each new flop goes into the shortest chain that
passes within 250 um of its nearest chain, behind that chain's nearest flop
of the same clock.

The change asked for the new flops on existing leaves with room, so that only
the flops and the swept cells would stand under the frozen table's
exceptions. Three ways were tried on the partition's frozen database, and
none gave such a leaf near the flops:

* The nearest leaf at the neighbours' depth and polarity within 60 um: none
  has room, as above.
* The same search over the whole partition (a reach of 1,000 um): one leaf
  at that depth has room, ``clknet_leaf_131_core_clk`` with 7 loads, 777 um
  from the fold's flops. The flops would have hung on it one at a time.
* Any leaf of the ungated core_clk tree, at any depth, within 300 um: of the
  partition's 719 leaf nets over all its trees, 486 drive 8 loads. The
  core_clk leaves with room near the neighbours lie 187 to 284 um from them
  and have one to four free loads each. The other leaves with room belong to
  gated trees, whose enables the new flops do not share.

A clock wire of 200 um or more to each flop, on leaves of other depths, would
have given the new flops a skew that the tree was never balanced for, so the
ECO keeps the leaf buffers, and both ECO configurations list them
(``eco_leaf_buffer_*``) beside the flops under ``frozen.except``, with the
reason. Two buffers are added in the partition and two inverters at the top,
each a copy of a leaf driver on that leaf's parent net. The frozen check
passes with them, and every other cell of the tree keeps its place and its
sinks.

=================  ===================================================  ======================
Hookup             Net                                                  Loads before and after
=================  ===================================================  ======================
Partition clock    new ``sg13g2_buf_4`` on ``clknet_5_1__f_core_clk``   5 and 6 on the parent,
                   for ``restart[7:0]``                                 8 on the new leaf
Partition clock    new ``sg13g2_buf_4`` on ``clknet_5_11__f_core_clk``  7 and 8 on the parent,
                   for ``pending[7:0]``                                 8 on the new leaf
Partition reset    ``net31000``, ``net31020``, ``net31003`` and         8 after, on each
                   ``net31022`` for ``restart[1:0]`` and all of
                   ``pending[7:0]`` but ``pending[5]``
Partition reset    new leaf on ``net30998`` for ``restart[7:2]`` and    4 and 5 on the parent,
                   ``pending[5]``                                       6 on the new leaf
Partition scan_en  ``net34680``, ``net34679``, ``net33761``,            8 at most after
                   ``net32874``, ``net32870`` and ``net33274``
Partition chains   6, 5 and 5 flops into chains 0, 1 and 2              1296, 1296, 1296 and
                                                                        1291 flops
Top clock          new ``sg13g2_inv_4`` on ``clknet_4_4__f__00403_``    7 and 8 on the parent
                   for ``u_aux_cov.real_diff[1]``
Top clock          new ``sg13g2_inv_4`` on ``clknet_4_3__f__00403_``    7 and 8 on the parent
                   for ``u_aux_cov.imag_diff[1]``
Top reset          tied high by a new ``sg13g2_tiehi``, as the          1
                   other ``_DFFE_PP_`` flops are
Top scan_en        ``net75634`` and ``net74259``                        6 and 7, 4 and 5
Top chains         one flop each into chains 16 and 17                  1862 and 1862 flops
=================  ===================================================  ======================

The repair of the new logic resized the partition's new reset leaf to an
``sg13g2_buf_1`` and put a buffer behind it for ``pending[5]``, which lies
98 um from the other six. The top's chain table lists only its own chains 16
to 20 and the partition's table gives the others, so
``build/eco/top/scan_chains.txt`` changes in chains 16 and 17 alone.

Timing
------

Slack of the whole level, worst over the modes and corners, as the sign-off
command extracts it (the nominal rules at 1.12 and 0.88 times their
capacitance). The release 1.1 figures are those of its release run.

=====  =============  =============  =========  =========
Slack  Partition 1.1  Partition ECO  Top 1.1    Top ECO
=====  =============  =============  =========  =========
Setup  +0.527 ns      +0.472 ns      +0.238 ns  +0.239 ns
Hold   +0.044 ns      +0.044 ns      +0.014 ns  +0.014 ns
=====  =============  =============  =========  =========

On the corner parasitics that the views are written from (``make
eco-part-timing`` and ``make eco-top-timing``, and ``eco-part-timing-start``
and ``eco-top-timing-start`` for the frozen databases), setup and hold stay at
0 ns or more in every mode and corner. Each entry is setup and then hold in
ns.

===============  ================  ================  ===============  ===============
Mode and corner  Partition before  Partition after   Top before       Top after
===============  ================  ================  ===============  ===============
func slow        +0.305 / +0.139   +0.300 / +0.139   +0.114 / +0.082  +0.114 / +0.083
func typ         +3.245 / +0.086   +3.247 / +0.088   +2.465 / +0.064  +2.465 / +0.065
func fast        +3.698 / +0.046   +3.698 / +0.045   +3.366 / +0.041  +3.366 / +0.041
shift slow       +26.875 / +0.139  +26.859 / +0.139  +1.179 / +0.082  +1.178 / +0.083
shift typ        +28.020 / +0.086  +28.007 / +0.088  +4.115 / +0.064  +4.115 / +0.065
shift fast       +28.664 / +0.046  +28.658 / +0.045  +5.698 / +0.041  +5.698 / +0.041
===============  ================  ================  ===============  ===============

Before the repair, the copied partition cone missed setup by 4.18 ns on
placement estimates, along a 33-bit carry chain behind a select inverter
that drove 21 loads. The repair of the new cells alone (sizing, buffering
and rebuilt cones, with ``set_opt_config -area_per_period 20``) brought it to
+0.725 ns there. The top's copied cone missed by 0.24 ns and came to
+0.781 ns. The worst paths through the new logic after routing are:

=========  =====  ===================================================  =========
Level      Check  Path                                                 Slack
=========  =====  ===================================================  =========
Partition  setup  ``tick_line[31]`` to ``u_cross_cov.wdata_q[63]/D``,  +0.300 ns
                  func slow
Partition  hold   ``u_detector.pending[5]/Q`` to                       +0.161 ns
                  ``u_weight_engine.final_weights[6]/SCD``, fast
Top        setup  ``u_aux_cov.real_average[1]`` to                     +0.621 ns
                  ``u_aux_cov.ram_wdata[31]/D``, func slow
Top        hold   ``u_aux_cov.imag_diff[1]/Q`` to                      +0.188 ns
                  ``u_aux_cov.trace[21]/SCD``, fast
=========  =====  ===================================================  =========

The top's layout constraints leave scan_en and test_mode free, so they time
test paths at the functional clock, where they miss by 2.9 ns. The ECO
judges and repairs setup with both ports held low (``SLC_TEST_PORTS``), as
the release 1.1 repair after routing does.

Stage times
-----------

============================  ============  ===========
Stage                         ``slc_part``  ``slc_top``
============================  ============  ===========
Patched synthesis             3 s           3 s
Layout ECO, repair and route  9 s           12 s
Final database and report     3 s           8 s
GDS                           7 s           25 s
============================  ============  ===========

The cone patch takes under 2 seconds at either level. The ECO stage held 619
and 761 MB at its peak.

Checks
------

===========================================  ===============================
Check                                        Result
===========================================  ===============================
Equivalence with the patched RTL, partition  PASS at 1135 points
Equivalence with the patched RTL, top        PASS at 1827 points
The ECO's abstract against the frozen LEF    equal
Floorplan and scan check, partition          all checks passed
Scan shift, partition and top                SCAN PASS on every chain
TopMetal2 spacing and channel width, top     PASS
Feed points of the top's IR check            match the ECO's DEF
``signoff lock``                             LOCK PASS
Clock-path slew, partition and top           PASS, worst 0.285 and 0.335 ns,
                                             as in release 1.1
Sign-off checks, partition                   9 of 9 passed
Sign-off checks, top                         9 of 9 passed
===========================================  ===============================

The sign-off checks were frozen, slack, electrical, clocks, routing, antenna,
equiv, drc and lvs, each level in one run with ``--only`` on the
configurations above, from the patched copy. As a control, the frozen release
1.1 netlists were checked against the patched RTL. Neither passed: the
partition's ended NOT-EQUIVALENT and the top's undecided after 3 minutes 34
seconds.

Open items
----------

Both levels were then signed off whole from the patched copy, and the
project's own checks and the hand-off were run on the ECO'd layouts (run
record Release 1.2). Outside a release, the partition's DRC runs the kit's
extra rules as well. On the ECO'd partition they passed and took 42 minutes of
a 42-minute run, so the release's DRC, which leaves them out at this size,
is much shorter. The top's configuration leaves them out on every run.
