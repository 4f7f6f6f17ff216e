Strawberry-SLC physical plan
============================

Strawberry-SLC is built in two levels on IHP SG13G2. The partition
``slc_part`` is hardened once and placed four times (``u_part0`` to
``u_part3``) in the top level ``slc_top``, whose outline is an L. Both levels
are shaped by their SRAMs and by the buses between the top region and the
partitions. Sizes of the kit's cells and macros are read from its LEF files.
Figures that rest on estimates are marked as such, together with the run that
will replace them.

The routed partition and the routed top are shown below, each 800 pixels
wide, so the partition is drawn at about three times the scale of the top.
``make pictures`` scales both from the final layouts.

.. image:: images/slc_part_routed.png
   :alt: slc_part after routing, with the two 512x32 SRAMs in the north
         corners, the two 64x64 SRAMs along the south edge and the pin field
         on the north edge between the upper SRAMs

.. image:: images/slc_top_routed.png
   :alt: slc_top after routing, with the four partitions, the spine and the
         top region beside the notch

Partition
---------

Size
~~~~

The north edge sets the width of the partition. It holds the two 512x32
macros in its corners with a 20 um halo inside each, 873 um together, and the
pin field between them. The field must hold 319 pins at five Metal4 tracks
(2.40 um) or more, which takes 763 um, so the core must be at least 1,637 um
wide. A die 1,700 um wide gives a core of 1,692 um, a field of 819 um and
2.57 um between pins on average. The two 64x64 macros along the south edge
take 1,569 um of the core and leave 123 um between them. The height follows
from the core area at 54% utilization on the final layout. The die adds 3.84
um (eight sites) at each side of the core and 3.78 um (one row) above and
below it.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Quantity
     - Figure
     - Basis
   * - Standard-cell site (``CoreSite``)
     - 0.48 x 3.78 um
     - kit LEF
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36 um
     - kit LEF
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34 um
     - kit LEF
   * - Macro area (two of each)
     - 0.260 mm2
     -
   * - Cell area (25,237 cells, scan flops included)
     - 0.523 mm2
     - synthesis and scan swap
   * - Growth by the final layout (tree, repairs, diodes)
     - 10% of the cell area, 0.052 mm2
     - first routed layout (+9.4%)
   * - Core area at 54%
     - 1.545 mm2
     - floorplan run
   * - Core
     - 1,692.00 x 914.76 um (242 rows)
     - floorplan run
   * - Die
     - 1,699.68 x 922.32 um
     - floorplan run
   * - Utilization
     - 50.6% at the floorplan, 53.6% final (53.4% in release 1.1)
     - floorplan check

The plan's estimate of 18,000 cells (0.340 mm2) gave a core of 657.72 um
(174 rows). The first synthesis gave 25,237 cells, and with the scan flops
their area is 0.523 mm2. The clock tree, the hold and slew repairs and the
antenna diodes then added 9.4% to the cell area by the first routed layout,
which came out 57.2% utilized on a core sized without them. The floorplan
script therefore counts 10% of growth, so the core height is (1.10 x 0.523 +
0.260) mm2 / (0.54 x 1,692 um) = 913 um, rounded up to 242 rows (914.76 um).
The macros and the width stay as they are. The die is 1,567,649 um2
(``die_area_um2`` of ``slc_part``). Release 1.1's repairs add 8.3% (0.566 mm2
of cells on the final layout), which leaves the utilization within the
floorplan check's band of 54% +- 3, so the outline stays.

Macros
~~~~~~

No macro is rotated. A rotation would turn the SRAMs' Metal4 supply straps
parallel to the Metal5 stripes that must cross them. Both 64x64 macros are
mirrored (MX) so that their pins, which the LEF puts on the bottom edge, face
north into the core. The 512x32 macros stand upright with their pins facing
south. Every macro stands in a corner of the core, with a halo of 20 um at
its east and west sides and 40 um at its north and south sides.

===============  ====================  ===========  ==========
Macro            Origin (um)           Orientation  Pins face
===============  ====================  ===========  ==========
64x64, west      (3.84, 3.78)          MX           north
64x64, east      (911.04, 3.78)        MX           north
512x32, west     (3.84, 670.50)        N            south
512x32, east     (1,278.72, 670.50)    N            south
===============  ====================  ===========  ==========

The input and output registers stand in a band along the pin field, the lanes
in the middle of the core, and each SRAM's read register at the edge of the
halo in front of its data pins. The 123 um gap between the two 64x64 macros
holds cells like the rest of the core.

The SRAMs' supply pins are named ``VDD!``, ``VDDARRAY!`` and ``VSS!``, which
the platform's default connections do not match. The grid scripts of both
levels connect them by name, ``VDDARRAY!`` to ``VDD``.

Pins
~~~~

All signal pins and the clock pin lie on the north edge between the two
512x32 halos, from x = 440.48 to 1,259.20 um. They are spread evenly over
that field on the Metal4 tracks, in the order of the interface from west to
east: ``scan_in``, ``test_mode``, ``scan_en``, ``core_rst_n``, ``sch_``,
``cfg_``, ``bc_r_``, ``bc_aux``, ``mb_``, ``po_`` and ``scan_out``. The clock
pin stands in the middle, so that the trunk runs straight down between the
512x32 macros. The pin count is taken from the interface description
(doc/interface.rst).

================  ==============================================  ====  =====
Group             Ports                                           Pins  Dir
================  ==============================================  ====  =====
Schedule          ``sch_slot``, ``sch_beam``, ``sch_frame``,      11    in
                  ``sch_block``, ``sch_gap``
Main beat         ``mb_valid``, ``mb_data``                       65    in
Broadcast         ``bc_aux_valid``, ``bc_aux``, ``bc_r_valid``,   108   in
                  ``bc_r_index``, ``bc_r_data``, ``bc_r_exp``
Configuration     ``cfg_enable``, ``cfg_mu``, ``cfg_threshold``,  57    in
                  ``cfg_noise``
Reset and test    ``core_rst_n``, ``scan_en``, ``test_mode``,     7     in
                  ``scan_in``
Output            ``po_valid``, ``po_data``, ``po_excised``       66    out
Scan out          ``scan_out``                                    4     out
Signal pins                                                       318
Clock             ``core_clk``                                    1     in
================  ==============================================  ====  =====

Top level
---------

Outline
~~~~~~~

The top outline is a rectangle of width W and height H whose northeast
corner, 0.4 W wide and 0.45 H high, is left out for the link deserializer.
Partitions ``u_part0``, ``u_part1`` and ``u_part2`` stand west to east in the
south band. ``u_part3`` stands above ``u_part0`` on the other side of a spine
200 um high, mirrored so that its pins face down. The band sets W. The top
edge of the spine meets the notch, and H is the larger of that edge over 0.55
and the height that the leg needs to hold ``u_part3`` and its margin. The top
region lies in the leg between ``u_part3`` and the notch.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Figure
   * - Margin to the die edge, at the sides and at top and bottom
     - 20.16 um, 22.68 um
   * - Plain channel, ``u_part0`` to ``u_part1``
     - 29.76 um
   * - Output channel, ``u_part1`` to ``u_part2``
     - 60.00 um
   * - W, the band
     - 2 x 20.16 + 3 x 1,699.68 + 29.76 + 60 = 5,229.12 um
   * - Spine
     - 945.00 to 1,145.34 um (200.34 um, top edge on a row)
   * - H (the leg: spine top + ``u_part3`` + margin)
     - 1,145.34 + 922.32 + 22.68 = 2,090.34 um
   * - Notch
     - 2,091.36 x 945.00 um (40.0% of W, 45.2% of H)
   * - Top region
     - 1,397.76 x 922.32 um (1.29 mm2)
   * - Free above ``u_part3``
     - 0 um
   * - Area of the L
     - 8.95 mm2 (``die_area_um2`` of ``slc_top``: 8,954,304)

The outline follows from the partition's size, and flow/top/outline.tcl
derives it from the partition's LEF. With the partition 922.32 um high, the
spine's top edge lies at 1,145.34 um. H = 1,145.34 / 0.55 would be 2,082.4
um, which leaves the leg 7.9 um short of ``u_part3``, so the leg sets H at
2,090.34 um rather than the plan's 1.6 mm. The bounding box of the L is
10,930,639 um2, which is the die area that the sign-off command reports. The top holds 22,153
cells after synthesis (0.573 mm2) against the plan's 12,000, most of them in
the 48-entry frame FIFO, the link FIFO, the spine banks and the output FIFO.
They fill the top region and the spine, and placement reached 67% of the core
with the macros.

The channel between ``u_part0`` and ``u_part1`` is plain, holds no cells and
stays inside the 30 um limit. The channel between ``u_part1`` and ``u_part2``
is widened to 60 um for the output bus, its repeaters and the clock's rise
from the south edge. It is not a plain channel and is excluded from the
channel-width check.

Instances and macros
~~~~~~~~~~~~~~~~~~~~

===========  ===================  ===========  ==========
Instance     Origin (um)          Orientation  Pins face
===========  ===================  ===========  ==========
``u_part0``  (20.16, 22.68)       N            north
``u_part1``  (1,749.60, 22.68)    N            north
``u_part2``  (3,509.28, 22.68)    N            north
``u_part3``  (20.16, 1,145.34)    MX           south
===========  ===================  ===========  ==========

The two top SRAMs stand upright along the north edge of the top region, with
their pins facing the logic below. The covariance memory (64x64) stands
beside ``u_part3`` and the auxiliary sample buffer (512x32) east of it, which
leaves the corner at the link pins to the link FIFO. The decoder, the
scheduler and the covariance multipliers lie between the FIFO and the spine.

Pin edges
~~~~~~~~~

========================  ========================================  ====  ============
Edge                      Ports                                     Pins  Layers, pitch
========================  ========================================  ====  ============
Notch, east-facing        ``in_*``, ``link_clk``, ``link_rst_n``    68    Metal3 and
                                                                          Metal5,
                                                                          2.52 um
South, at the output      ``out_*``, ``core_clk``, ``core_rst_n``   71    Metal2 and
                                                                          Metal4,
                                                                          0.96 um
West, at the spine        ``scan_in``, ``scan_out``, ``scan_en``,   44    Metal3 and
                          ``test_mode``                                   Metal5,
                                                                          4.20 um
Notch, north-facing       ``stat_*``                                19    Metal2 and
                                                                          Metal4,
                                                                          1.92 um
========================  ========================================  ====  ============

Each row of pins alternates between its two layers. ``link_clk`` stands in
the middle of the stream pins and ``core_clk`` in the middle of the output
pins, which span 67 um across the mouth of the output channel. The status
pins stand beside the inner corner of the notch, close to the decoder and the
scheduler.

Spine
~~~~~

The spine carries every bus between the top region and the partitions. It
holds the clock root and buffers, the output merge above the output channel
and a pipeline register bank for each partition. Each bank lies over its
partition's pin field, in the half of the spine next to that partition.
Standard-cell rows run through
the whole spine, and the grid's TopMetal1 stripes drop to their rails through
via stacks. Both levels lay horizontal tracks at 0.42 um, a ninth of a row
and the technology LEF's pitch for Metal3 and Metal5, and vertical tracks at
0.48 um, the site width. The platform's own track file lays the horizontal
layers at 0.48 um, which would cost the spine 13% of its tracks.

The busiest stretch lies beside ``u_part0`` and ``u_part3``. Every partition
input bus is driven per partition, so the stretch carries both partitions'
buses in full.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires and tracks beside ``u_part0`` and ``u_part3``
     - Count
   * - Inputs of one partition (``sch_`` 11, ``mb_`` 65, ``bc_`` 108,
       ``cfg_`` 57, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` 4)
     - 248
   * - Outputs of one partition (``po_`` 66, ``scan_out`` 4)
     - 70
   * - Both partitions
     - 636
   * - Scan of ``u_part1``, ``u_part2`` and the top's chains, ``scan_en`` and
       ``test_mode``, from the west pins
     - 28
   * - Wires
     - 664
   * - Metal3 and Metal5 tracks in 200.34 um at 0.42 um
     - 954
   * - Clock trunk on Metal5 at double width and spacing
     - -3
   * - Via stacks where a TopMetal1 stripe crosses the rows (5% of the Metal3
       and 17% of the Metal5 tracks)
     - -106
   * - Tracks left
     - 845
   * - Used (estimate)
     - 79%

The via-stack share was measured on the top's grid settings (0.44 um rails,
2.2 um TopMetal1 stripes) laid over a block of rows. 79% is high for long
parallel buses, and the congestion map of the top's global route will show
whether the stretch overflows. If you find that it does, the broadcast buses
(``sch_``, ``bc_`` and ``cfg_``, 176 wires) of ``u_part0`` and ``u_part3`` are
driven as one copy to their two banks, which brings the stretch to 488 wires
(58%). This is a change to the top's RTL. A taller spine is the second choice,
because it raises H.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. The
time left inside is the period less the budget and the 0.26 ns setup
uncertainty.

===========================================  ==========  =======  ===========
Ports (func mode)                            Clock       Outside  Left inside
===========================================  ==========  =======  ===========
``in_valid``, ``in_data``, ``in_ready``      link_clk    4.5 ns   5.24 ns
``out_*``                                    core_clk    3.5 ns   4.94 ns
Other ports (status, scan, test)             core_clk    3.5 ns   4.94 ns
``slc_part`` inputs and outputs              core_clk    4.0 ns   4.44 ns
===========================================  ==========  =======  ===========

The reset pins carry no input delay. In func mode they are bounded to the
grade's core period from the pin (integration guide, Resets).

The ``in_*`` registers stand beside their pins. The ``out_*`` registers are in
the output merge, 0.8 mm from the south pins, and that wire takes 1.0 ns with
one repeater.

``u_part2`` sets the partition's budget, because it is the copy farthest from
the top region. Its farthest pin lies about 2.9 mm from the middle of the top
region. A repeated wire of that length takes about 2.3 ns at the slow corner
with the grade's derates, launch register included. With 0.5 ns allowed for
the difference in clock arrival at the two ends, the path would need 2.8 ns
outside the partition even if it were driven straight from the top region,
which the 4.0 ns budget covers. The partition then has 4.44 ns for each pin to
reach its boundary register, which needs well under 1 ns.

The bank beside each pin field shortens the outside path to about 0.4 ns plus
the clock difference, alike for all four copies. It also gives the long wire a
full period of its own. That period holds the 2.3 ns wire with 5.9 ns to
spare, so one bank per partition is enough. A second bank would be needed
only for wires longer than about 13 mm.

================================================  ==========  ===============
Wire (estimate)                                   Length      Delay, derated
================================================  ==========  ===============
Top region to the farthest pin of ``u_part2``     2.9 mm      2.3 ns
Spine bank to a partition pin                     0.15 mm     0.4 ns
Output merge to the south pins                    0.8 mm      1.0 ns
================================================  ==========  ===============

The wire delays were estimated on a register, a chain of ``sg13g2_buf_8``
repeaters about every 0.5 mm and a second register, placed in a line, with
parasitics from placement at the platform's signal RC plus 11% for the slow
corner. The top's placement run replaces them, and flat timing across the
hierarchy confirms the partition's budget.

Clocks
------

``core_clk`` enters on the south edge at the mouth of the output channel. It
rises through the channel to a root in the spine above it and runs along the
spine to the four partition clock pins and up into the top region. The first
repeater stands half way up the channel with its input straight above the
clock pin, so that the trunk leaves the pin at its full width. The top
tree balances each partition clock pin against the partition's own insertion
delay, which it reads from the timing view.

========================================  ===================
Branch                                    Length (estimate)
========================================  ===================
Pin to root                               0.8 mm
Root to ``u_part1`` and ``u_part2``       1.0 mm
Root to ``u_part0`` and ``u_part3``       2.7 mm
========================================  ===================

The lengths follow from the outline, and the top's clock tree run will measure
them.

Clock trunks, the nets that drive clock buffers or gates, run on Metal4
(north to south) and Metal5 (east to west) at 0.40 um width and 0.42 um
spacing, twice the minimum of both layers. A clock buffer every 0.5 mm or so
keeps the slew near 0.1 ns at the slow corner, well inside the 0.6 ns limit.
Nets from the last buffer to the register and SRAM clock pins are leaves and
may use any layer.

The gated clocks of a placement region need a placement of their own. The
legaliser keeps cells that belong to no region out of it, so the tree
builder's buffers for the link FIFO's 17 clock gates would pile up in the
rows along the region's edge, where their trunks cannot reach the pins
straight from Metal4. The gates therefore stand one to a slot of 35.3 um along
the region's top row, each with its root buffer and first branch in the row
below, and the rest of each gated tree joins the region at the mean of its
loads. Trunks that the router still leaves off the rule are routed again after
detailed routing, in a stage of the top's flow (runs/top_trunks.rst).

No trunk crosses an SRAM. Over an SRAM only Metal5 is free, and there it
carries the grid stripes. In the partition the trunk runs south from the
clock pin between the two 512x32 macros and stops short of the halos of the
64x64 macros. In the top region the trunk enters from the spine and stays
south of the two top SRAMs.

``link_clk`` enters in the middle of the stream pins and serves only the write
side of the link FIFO and the ``in_*`` registers, which stand beside its pin.
In shift mode both clocks run at 25 MHz, and no scan chain mixes them.

Clock across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

The top reaches the four partition clock pins on a branch of its own, as
early as their distance from the root allows, and then its own registers
about 1.3 ns later at the slow corner. The partition's tree must fill that
gap, no more, or the top's hold repair pads every path into the partitions'
inputs. Up to release 2.2 it was about 0.23 ns too long at the slow corner,
and in the release 2.3 base build the partitions' input registers lay 0.09 ns
after the top's launching registers at the fast corner, which cost 474 hold
buffers at the top and 236 inside the partition.

Release 2.3 shortens the partition's tree where it was slow. The pin buffer
and the tree's root are ``sg13g2_buf_16`` (a ``sg13g2_buf_8`` root reached
0.22 ns of slew), and the pin buffer's input lies under the pin. The root
stays where the tree builder puts it, because moved up to the pin it takes the
trunk out of the path that all registers share, and the SRAM reads lose
0.036 ns of reconvergence credit. The clock gates of the registers that
capture the data inputs hang one level higher, so those registers see the
clock before the mean from which the input budgets count. The top builds the
partitions' branch without the data paths, which otherwise spread the four
pins over 1.18 ns. On the release 2.3 layout (``make clock-boundary``):

===============================================  ==========  ==========
Arrival (ns, late)                               Slow        Fast
===============================================  ==========  ==========
Partition registers from the clock pin           1.287       0.535
Partition input registers from the clock pin     1.174       0.488
Top registers launching into the partitions      2.593       1.059
Partition input registers in the top             2.367       0.969
Skew into the partitions (capture less launch)   -0.226      -0.089
Skew out of the partitions                       +0.132      +0.036
===============================================  ==========  ==========

Hold is set at the fast corner, where the input registers now see the clock
0.089 ns before the top's launching registers, and no hold buffer stands at
the boundary. Out of the partitions the top captures 0.036 ns late, which
the ``po_`` paths' own delay covers. At the slow corner the paths into the
partitions lose 0.226 ns of setup, which the port budget's 4.0 ns outside
leaves room for. Delaying the top's registers instead would have cost one or
two ``sg13g2_buf_16`` at the root of its register tree, but the delay would
have had to be set from each build's clock stage, since the top's register
arrival moved by up to 0.11 ns at the fast corner from one placement to the
next.

Each SRAM's clock leaf hangs one level above the tree's leaves, where the
parent net has room under the fanout limit (``flow/common/sram_clock.tcl``),
so the macro sees the clock a buffer stage before its read registers. A 512x32
read leaves a few tens of picoseconds at 130 MHz, and with the leaf as deep as
the read registers that margin moved by up to 0.15 ns from one placement to
the next. In the release 2.3 layout the four partition SRAMs are lifted, and
the top's two, which share a leaf that is its parent's only load, keep it.

Repair margins
~~~~~~~~~~~~~~

Both levels repair setup behind the clock tree and on the global routes, where
the wires and the clock latencies are known, and repair hold for the last time
on the extracted routes. Nothing is repaired at the floorplan, where the wires
are ideal, and global placement keeps none of the buffers of its timing-driven
passes. The top times its test ports in each mode's case analysis for setup
(``scan_en`` and ``test_mode`` low, then high), so that it no longer buffers
paths from those ports at the functional clock, which neither mode has. Hold
is repaired with the ports free, so the shift paths are covered.

Setup margin
^^^^^^^^^^^^

The repairs aim at 0.25 ns of setup slack at both levels, and repair only
where a mode misses that. The margin covers the difference between the global
route's estimate and the slow corner's extraction. On release 1.0's partition
the estimate gave +0.936 ns and the corner extraction of the hand-off +0.753
ns on the worst path, 0.18 ns less, and sign-off +0.910 ns. The margin adds
0.07 ns to that. The partition gives any slack beyond the margin back for
power and area on the global routes. The top does not, because a scan output
that the recovery had left on a weak driver came out 0.42 ns late after
routing.

Hold margin
^^^^^^^^^^^

Hold is repaired in two steps.

* Before routing, on estimated wires, the repairs mend only the endpoints that
  miss hold. Their margin is just below zero, because a margin at or above
  zero also pads endpoints that meet it narrowly, which cost 250 to 800 cells
  in trial runs. The SRAM clock pins get more hold uncertainty in these
  repairs (0.04 ns in the partition and 0.05 ns at the top), so that the
  SRAM data inputs, which need the longest delay chains, get them before
  routing.
* After detailed routing, both corners are extracted in the routing session as
  the sign-off command extracts them, with the nominal rules at 1.12 and 0.88
  times their capacitance and the LEF's cut resistances (Tools, section
  Parasitics). The repair adds 0.03 ns to the constraints' hold uncertainty of
  0.05 ns, mends every endpoint below that and routes the changed nets again.

The estimates cannot carry the margin themselves. They give the clock nets
too little resistance (a quarter of the trunks' and half of the leaves'), so
every clock arrives early, and at an endpoint that is critical for hold the
capture clock arrives after the launch clock. On release 1.0's 100 worst hold
endpoints of each level, the global route's estimate read hold up to 0.083 ns
better than sign-off at the top and up to 0.048 ns in the partition (0.091 ns
at an SRAM data input), with standard deviations of 0.018 and 0.010 ns. With
sign-off's own extraction the layout tool reproduced sign-off's slack to
0.003 ns (run record Hold margin). A margin on the estimates that covers the
largest difference and two standard deviations would be 0.12 ns at the top
and 0.07 ns in the partition. The 0.03 ns on the extracted routes covers the
remaining difference between the layout's extraction and sign-off's. In the
release 1.1 run, sign-off's worst hold was +0.044 ns in the partition and
+0.014 ns at the top, so the two extractions differed by 0.014 ns one way and
0.016 ns the other on the endpoints that the repair held at its margin, and
hold kept at least 0.014 ns at sign-off (run record Release 1.1).

Power
-----

Grid
~~~~

=============  ==========  ====================================================
Level          Layer       Use
=============  ==========  ====================================================
``slc_part``   Metal1      Rails along the rows, 0.44 um
``slc_part``   Metal5      Stripes across each SRAM every 12 um, joined to
                           its Metal4 straps
``slc_part``   TopMetal1   Stripes 2.2 um wide, a VDD and VSS pair every
                           50.16 um. They are the partition's supply pins.
``slc_top``    Metal1      Rails along the top's rows, 0.44 um
``slc_top``    TopMetal1   Stripes 2.2 um wide, a VDD and VSS pair every 37.8 um
``slc_top``    TopMetal2   Straps 10 um wide and 10 um apart over the whole L.
                           They are the top's supply pins and join the
                           partitions' TopMetal1 pins.
=============  ==========  ====================================================

The partition routes signals on Metal1 to Metal5 and the top up to TopMetal1,
so TopMetal2 carries power only.

TopMetal2 lines wider than 5 um must stand 5 um apart where they run side by
side for more than 50 um (rule TM2.bR), in straps and rings alike. The flow's
technology LEF does not carry this rule, so the router and the grid generator
will not keep it, and a project script measures it on the final layout.
TopMetal2 density must also lie between 25% and 70% in every 200 um window.

IR drop
~~~~~~~

The static drop of 2.5% per rail is shared between the levels, because their
drops add.

=============  =======  ===============
Level          Share    At 1.20 V
=============  =======  ===============
``slc_part``   1.5%     18 mV
``slc_top``    1.0%     12 mV
Per rail       2.5%     30 mV
=============  =======  ===============

The first estimate of current takes 4.7 uW per cell at 115 MHz, which is the
power of a synthesized lane (multiply, operand select and accumulator) at the
typical corner with an input activity of 0.25. It adds 50 pJ for each SRAM
access, from the macros' Liberty, at the access rates of the specification.
The lane is the busiest logic in the design, so the estimate is on the high
side. The workload's power on the placed netlist replaces it.

=============  ===========  ======================  =======  ================
Level          Cells        SRAM accesses a cycle   Power    At 1.20 V
=============  ===========  ======================  =======  ================
``slc_part``   18,000       1.1                     90 mW    75 mA
``slc_top``    12,000       0.7                     60 mW    50 mA
Whole block    84,000                               420 mW   350 mA
=============  ===========  ======================  =======  ================

The release 1.0 sign-off run measured 107.7 mW for the whole block on the
testbench workload at the typical corner, about 90 mA at 1.20 V, with 22.5 mW
in each partition. That is about a quarter of the first estimate.

Inside the partition the Metal1 rails between TopMetal1 stripes 50 um apart
drop well under 1 mV at the first estimate's current. The partition's grid
therefore meets its 18 mV with a wide margin, and you can choose its stripe
pitch for routing rather than for drop.

The top's TopMetal2 straps carry the whole block's current, and the chip may
feed them only at the block's west and east edges. With each strap fed at both
ends, the drop at the middle of a 5.3 mm strap is about 0.67 mV times P / w at
the measured 107.7 mW, where P is the pitch of one net's straps and w their
width. The 12 mV budget then needs P / w at 18 or less. Straps 10 um wide at
a pitch of 60 um give P / w = 6 and about 4 mV. At the first estimate's
420 mW the same straps would drop about 15 mV.

The top's IR check feeds each strap at its two ends, as the chip will. On the
release 1.0 layout it gives 2.02 mV (0.169%, ``VSS``) at worst, where the
release 1.0 sign-off run, with the straps fed along their whole length, gave
0.53 mV (Strawberry-SLC run record Top IR drop with the straps fed at their
ends, section Results).

Long-life grade
---------------

One grade script, sourced by every mode's constraints and by the clock-tree
stage, applies the grade on top of the installed kit. No kit file is edited.

=======================  ============================================
Setting                  Value
=======================  ============================================
Late cell derate         1.092 (5% OCV times 4% aging)
Early cell derate        0.95
Late net derate          1.05
Early net derate         0.95
Maximum transition       1.2 ns on data, 0.6 ns on clock paths
Clock trunks             Metal4 and Metal5, 0.40 um wide, 0.42 um
                         spacing, at both levels
=======================  ============================================

The derates apply at both corners. The early derate carries no aging term,
because aging only lengthens delays. Aging still enters every hold check
through the late derate on the capturing clock path.

A period leaves 8.25 ns after the 0.26 ns uncertainty and the setup time of
the capturing register. About 0.25 ns more goes to clock skew and to the
derate on the unshared branches of the clock tree, which leaves about 8.0 ns
for the data path.

================================================  =========  =========
Path (slow corner, estimate)                      Delay      Derated
================================================  =========  =========
512x32 read, ``A_CLK`` to ``A_DOUT``              6.43 ns    7.03 ns
64x64 read                                        5.21 ns    5.69 ns
Lane in one stage, built for speed                4.01 ns    4.38 ns
Lane in one stage, built for the period           6.00 ns    6.55 ns
Each of two lane stages, built for speed          3.25 ns    3.55 ns
================================================  =========  =========

A 512x32 read takes 7.0 of the 8.0 ns, so its data goes straight into a
register in front of the macro, with no logic and no long wire before it. A
lane (operand select, 16x16 multiply and 40-bit accumulate) fits one stage
only when synthesis builds it for speed and its wires are short. Split into
two stages, each needs under 3.6 ns, so synthesis can build the lanes small
and their wires across the core still fit. The read figures come from the
macros' Liberty at 0.1 ns clock slew and 5 fF load, and the lane figures from
a synthesized lane with ideal wires. The partition's placed timing replaces
them.

Static trees
------------

``scan_en``, ``test_mode`` and the resets are constant in the functional mode
and in shift, and the top's frame FIFO read-row enables each drive a whole row
of the read multiplexers. Each of these nets that needs two levels of buffers
or more gets a buffer tree by plan right after global placement
(``flow/common/static_trees.tcl``), before the slew and timing repairs see
it. A repair that buffers such a net after the fact buffers it by slew and
load, and the timing repair then puts rebuffers on top. Before the planned
trees, that left 1,014 cells on the partition's ``scan_en`` and 2,283 on the
top's at the global route.

The script finds the nets by query. The test ports' nets are taken behind
their port buffers. Every cell that ``test_mode`` selects is a reset
multiplexer (the release stages', the spine banks' and the partition
reset's), and its output is a reset net. At the top, a combinational net with
at least 128 loads whose loads reach only frame FIFO registers within four
gates is a read-row enable. A net with more than 64 loads gets a tree. A net
with fewer takes a single level of buffers, which the slew repair builds as
well, and on a reset spread along the spine a planned level kept the repair
from putting repeaters on its long branches.

The loads are cut into groups of at most 8 along the longer side of their
box, with whole groups on one side of every cut, so that N loads take
ceil(N/8) buffers. Each buffer stands at the mean of its group. The buffers
are then grouped the same way, level by level, until the driver has 8 loads
or fewer. Under the fanout limit of 8 this is the least number of buffers a
tree can have:

=============================================  =====  ======  =======
Net                                            Loads  Levels  Buffers
=============================================  =====  ======  =======
Partition ``scan_en``                          5,289  4       758
Partition reset                                  200  2       29
Top ``scan_en``                                8,677  4       1,241
Top read-row enable                              256  2       36
Top reset, the largest                            93  2       14
=============================================  =====  ======  =======

Each buffer takes the smallest size whose load, its group's pins and an
estimated wire, keeps the output transition at the slow corner within
0.3 ns, a quarter of the grade's limit. The resets' recovery and the read-row
enables are timed at the core clock, and a tree at 0.6 ns took 0.42 ns a
level at the leaves. The margin to the limit also covers the wire's own
resistance on the long upper levels and the difference between the
placement's estimate and the routes. The wire is estimated as a trunk along
the longer side of the group's box through the buffer, with a branch to every
pin, at the kit's mean signal capacitance of 0.173 fF/um. The load limits
come from the slow corner's transition tables at 0.33 ns input transition,
rising output being the worse:

=================  ===========================  ===========================
Buffer             Load at 0.3 ns (pF)          Load at 1.2 ns (pF)
=================  ===========================  ===========================
``sg13g2_buf_1``   0.046                        0.190
``sg13g2_buf_2``   0.091                        0.380
``sg13g2_buf_4``   0.180                        0.760
``sg13g2_buf_8``   0.364                        1.520
``sg13g2_buf_16``  0.725                        3.03
=================  ===========================  ===========================

Eight scan-enable pins of 4.4 fF on 150 um of wire come to 0.061 pF, so the
leaf level is mostly ``sg13g2_buf_2``. The script then times the trees on
the placement's parasitics and upsizes every buffer whose net still reads
over 0.3 ns, one size a pass.

The tree's buffers and their nets are dont_touch, so no later repair resizes,
buffers or removes them. The net from the original driver to the top level of
its tree stays free, so the repairs can still size that driver or buffer a
long way to the first buffers. The buffers are named ``tree_NET_LEVEL_INDEX``
(``tree_scan_en_1_5``, ``tree_reset0_2_0``, ``tree_row4_1_12``), and the cell
breakdown counts them as the kind tree.

The layout constraints time ``scan_en``, ``test_mode`` and the resets at the
functional clock, which is stricter than either mode. The shift mode times
``scan_en`` at 40 ns, and the functional mode holds it constant. The resets
must still meet recovery and removal at 130 MHz. A tree delays every load by
the same few buffers, which helps hold and removal.

Tie cells
---------

The kit has no flop without a reset pin, so every register without a reset
holds its ``RESET_B`` high through a tie cell, and the SRAM wrappers tie the
macros' test pins, masks and ``A_DLY``. The partition ties 6,172 pins and the
top 9,235, the spares' own included. The floorplan's tie repair gives every
pin a tie cell of its own, and the resize stage merges the ties of pins that
stand close, but never two SRAM pins, and the clock tree and the repairs after
it split a shared SRAM tie again. That left 1,491 tie cells in the partition
and 1,640 at the top.

Under the fanout limit of 8 a tie cell serves at most 8 pins, so the floor is
ceil(pins / 8) for each polarity: 803 cells in the partition and 1,201 at the
top, the spares' 90 and 135 included (run record Cell breakdown tables). From
release 2.3, right after the resize stage (``flow/common/tie_share.tcl``),
the pins of each polarity that are not a spare's are swept along a Hilbert
curve over the core and grouped up to 8 whose box stays within 100 um of half
perimeter, which bounds each tie's net. One
tie per group is kept, placed among its pins and made dont_touch, so that no
later stage splits it, and the emptied ties are deleted. The release 2.3
layout holds 828 tie cells in the partition and 1,249 at the top, 25 and 48
above the floor, where a pin lies more than 100 um from the other pins of its
polarity. The spares keep their own ties.

Spine repeaters
---------------

The broadcast buses run from the top region along the spine to the four
banks. Each of their 108 nets is driven in the top region and has one load in
every bank, a register or for the two valids a register and a clock-gate
enable, and up to eight loads near its driver:

==================  ====  ==========================  ===========  ===========
Bus                 Nets  Driver                      West (mm)    East (mm)
==================  ====  ==========================  ===========  ===========
``bc_aux``          64    auxiliary multiplexer       1.3 to 2.0   1.3 to 2.1
``bc_aux_valid``    1     scheduler register          1.9          1.5
``bc_r_valid``      1     ``u_aux_cov`` register      1.6          1.9
``bc_r_index``      4     ``u_aux_cov`` registers     1.5 to 1.6   1.8 to 1.9
``bc_r_data``       32    ``u_aux_cov`` registers     1.5 to 1.8   1.7 to 1.9
``bc_r_exp``        6     ``u_aux_cov`` registers     1.3 to 1.4   2.1
==================  ====  ==========================  ===========  ===========

West is the distance along the spine from the driver to the banks of
``u_part0`` and ``u_part3``, and east the distance to the bank of ``u_part2``.
The bank of ``u_part1`` lies within 0.5 mm of every driver. Left to the
repairs, these nets took 586 cells at the global route, 227 slew buffers and
358 rebuffers, all but three of them inverters.

From release 2.3 they get repeaters by plan right after global placement,
behind the static trees (``flow/top/spine_repeaters.tcl``). The script finds
the nets by their loads, the bank registers named ``part_bc_*`` and the
enables of the banks' ``u_aux_gate`` and ``u_r_gate``. A trunk runs along
the middle of the spine. The head repeater stands on it below the driver and
drives both ways. Each side is cut into the fewest equal stretches of at most
the pitch, with a repeater at every cut, and each bank's loads hang on the
last repeater before the bank. On the current layout this comes to three
repeaters a net, 323 in all, one net needing only two. The repeaters are named ``spine_rep_BUS_BIT_STAGE``, the head
being stage 0 and the others ``w1`` or ``e1`` by side (``spine_rep_bc_aux_5_0``,
``spine_rep_bc_r_data_3_e1``), and each one's net adds ``_net``. They and their
nets are dont_touch as the static trees are, and the net from the driver to
its head stays free for the repairs. The cell breakdown counts them as the
kind tree.

The pitch is set by the wire's resistance. The buses run on Metal3 and
Metal5, and Metal3 is the worse, at 1.54 ohm/um and 0.183 fF/um in the
platform's figures, taken at 1.12 times the capacitance for the slow corner as
sign-off extracts it (0.205 fF/um). A repeater of the slow corner's Liberty
drives a stretch of length L into the next repeater's input with its table
transition at the stretch's whole capacitance, and the far end sees
sqrt(t_drive^2 + (ln 4 x R_wire x (C_wire / 2 + C_in))^2), where ln 4 turns the
Elmore delay into a 20% to 80% transition. With 0.6 ns at the input, half the
grade's limit, the longest stretch that keeps 0.6 ns at the far end is:

=================  ==========  ==============  ===================
Buffer             Input (fF)  Stretch (um)    Load at 0.6 ns (pF)
=================  ==========  ==============  ===================
``sg13g2_buf_2``   2.5         860             0.187
``sg13g2_buf_4``   3.5         1,320           0.372
``sg13g2_buf_8``   8.0         1,520           0.748
``sg13g2_buf_16``  15.9        1,540           1.493
=================  ==========  ==============  ===================

Beyond ``sg13g2_buf_8`` a larger buffer hardly reaches further, because the
wire's own delay dominates. The pitch is 1,300 um, 85% of the
``sg13g2_buf_8`` stretch, which leaves room for the stubs into the banks and
the router's detours. It also holds in the placement's estimate at the
platform's mean signal RC (2.07 ohm/um and 0.173 fF/um), where
``sg13g2_buf_8`` reaches 1,450 um. A head that drives two stretches of 1,300 um sees 0.48 ns as an
``sg13g2_buf_16`` and 0.59 ns as an ``sg13g2_buf_8``.

Each repeater takes the smallest size whose load, its pins and an estimated
wire of its stretches and stubs, and whose longest stretch both fit the
table. The script then times the repeaters on the placement's parasitics and
upsizes every one whose net still reads over 0.6 ns, one size a pass.

Spare cells
-----------

From release 2.1 both levels carry spare cells, so that a late functional fix
can be made in the metal layers alone. The spares are placed, tied and
protected by the layout flow (``flow/common/spares.tcl``), and ``make
spare-report`` judges them on the final layout of each level.

Kinds
~~~~~

A metal-only fix rewires existing cells and spares. The fixes that this
design can expect, and what each takes:

=============================================  ================================
Fix                                            Spares it takes
=============================================  ================================
A term added to a compare                      XNOR2 for the bit, AND2, NAND2,
                                               NOR2 or OR2 to join it
A gate on a flag, a valid or an enable         AND2, NAND2 and an inverter,
                                               AOI21 or OAI21 into an existing
                                               AND-OR
An inversion                                   Inverter
A select on a configuration field              MUX2
One more register stage                        The design's scan flop with
                                               reset
A longer or heavier net after any of these     Buffer
=============================================  ================================

Each kind is provided at the drive strengths that the design uses most. On
the final layouts of release 2.0 (the release run of ``8efc56c``) X1 is the
most used strength of every logic kind at both levels: for example 2,374
``sg13g2_nand2_1`` against 2 of X2 in the partition, 1,432 ``xnor2_1``
against 815 ``xor2_1``, and 36 ``mux2_1``, the only MUX2. Of the flops,
5,180 of the partition's 5,221 are ``sg13g2_sdfrbpq_1``. Inverters and
buffers also come at X2 (334 ``inv_2`` and 367 ``buf_2`` in the partition,
762 and 1,246 at the top), which a fix that drives a longer net takes; the
partition uses ``inv_4`` about as often (357). One cluster holds one
of each:

=======================================  ======  ==========
Cell                                     Count   Width (um)
=======================================  ======  ==========
``sg13g2_inv_1``, ``sg13g2_inv_2``       1 each  1.44, 1.92
``sg13g2_buf_1``, ``sg13g2_buf_2``       1 each  1.92, 2.40
``sg13g2_nand2_1``, ``sg13g2_nor2_1``    1 each  1.92, 1.92
``sg13g2_and2_1``, ``sg13g2_or2_1``      1 each  2.40, 2.40
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``   1 each  2.40, 2.40
``sg13g2_xnor2_1``                       1       3.84
``sg13g2_mux2_1``                        1       4.80
``sg13g2_sdfrbpq_1``                     1       16.80
``sg13g2_tielo``                         4       1.92
``sg13g2_tiehi``                         1       1.92
=======================================  ======  ==========

The 13 spares have 26 inputs to tie low and one, the flop's ``RESET_B``, to
tie high. The kit's fanout limit of 8 applies to a tie cell's output too, so
four ``tielo`` cells take eight inputs each at most and one ``tiehi`` takes
the reset. A cluster is 18 cells, 56.16 um of cell width, laid in two rows of
28.32 um.

Grid
~~~~

A fix that uses a spare takes a detour: from the functional driver to the
spare, and from the spare back to the load, which lies near the driver. Over
a distance *d* that is about 2 *d* of wire, each half driven by an X1 cell.
The figures, at the slow corner:

* Wire: 0.173 fF and 2.07 ohm per um, the kit platform's signal wire, which
  the flow's estimates use.
* Drive: 4.33 to 4.38 ns/pF for the X1 cells of the cluster (the slow
  Liberty's cell rise at 0.097 ns input slew); ``nor2_1`` rises at 9.06.
* Grade: late derates of 1.092 on cells and 1.05 on nets.

At *d* = 320 um the detour adds 2 x 320 x 0.173 fF x 4.35 ns/pF = 0.482 ns of
drive and 2 x 0.5 x 2.07 x 0.173 x 320\ :sup:`2` fs = 0.037 ns of wire, 0.565
ns with the derates: 7.3% of the 7.692 ns period at 130 MHz, or 1.77 ps per um
of distance. The bound on the distance from any functional cell to the
nearest spare of each kind is therefore 320 um: a fix on a path with 0.57 ns
of slack beyond the spare's own delay can take the farthest spare, and a path
with less takes a nearer one or needs more than a metal-only change.

The grid is laid in tiles over the areas below, and each tile that holds a
functional cell gets a cluster, made after global placement. No tile is more
than 300 um from its middle to a corner (half its width plus half its
height): an area is split into rows of at most 300 um, each tile is as wide
as what remains of 600 um, or the same across where that gives fewer tiles.
The cluster aims at the middle of the box round the tile's cells, which lies
within 300 um of each of them, and takes the nearest place inside the tile
where both its rows stand on rows of the core, clear of every macro, halo,
placement blockage and cluster before it. A spare stands at most 14.2 um
across and 3.8 um up from the cluster's middle, which leaves some 2 um for
the placing, inside the 320 um bound. ``make spare-report`` measures the
figure on the final layout and fails above the bound.

======================================  ========================  ==========  ========  ========
Level, area                             Size (um)                 Tiles       Clusters  Tile (um)
======================================  ========================  ==========  ========  ========
``slc_part``, core                      1,692.00 x 914.76         6 x 3       18        282 x 305
``slc_top``, spine                      5,188.80 x 200.34         13 x 1      12        399 x 200
``slc_top``, region beside the notch    1,397.76 x 922.32         5 x 3       15        280 x 307
======================================  ========================  ==========  ========  ========

In the partition the grid covers the whole core. Tiles over the SRAMs and
their halos hold no cells and get no cluster, so the clusters stand over the
logic region and, among them, across the pin field under the north edge. At
the top the grid covers the spine and the region beside the notch. The band's
channels and the partitions lie outside it. The output channel between
``u_part1`` and ``u_part2`` and the stretch of the spine between the western
banks and the region, which carries the buses of ``u_part0`` and ``u_part3``,
are soft placement blockages that no cluster may enter, and so is the
keep-out round the SRAM. The spine's easternmost tile holds no cell and has
no cluster.

The top's cells inside a keep-out are held to a bound of their own: the
output channel's height, 922.32 um, plus the 320 um bound at its mouth on the
spine, 1,250 um in all. In release 2.1's layout they are 421 cells: the
output channel's 128 buffers and inverters, on the output nets and the
partitions' clock branch, and 293 cells that placement and repair put into
the blocked stretch of the spine, 280 of them buffers and inverters and 13
of them three MUX2, five flops and five tie cells. The farthest are the
channel's buffers at its foot; a fix there is a change of drive, not of
function. The blocked stretch, 432 um long, lies between two of the spine's
clusters.

Count
~~~~~

The count follows from the tiles and the cluster: 18 clusters of 18 cells in
the partition and 27 at the top, 324 and 486 cells. Against the placed cells
of release 2.1's layouts (its release run, every placed cell counted, fill
aside) that is 1.02% and 1.45%, within the 1 to 2% that a block going to
tape-out carries. The count follows the area that the logic
covers, not its cells: the top's grid spans 2.33 mm2 of spine and region, the
partition's its 1.55 mm2 core, SRAMs included.

==========  ========  ============  ==========  ============  ================
Level       Clusters  Spares        Tie cells   Placed cells  Spares and ties
==========  ========  ============  ==========  ============  ================
slc_part    18        234           90          31,715        1.02%
slc_top     27        351           135         33,542        1.45%
==========  ========  ============  ==========  ============  ================

Connection
~~~~~~~~~~

Every input of a spare is tied through a tie cell of its own cluster, and
every output is left open. A spare flop's ``D``, ``SCD`` and ``SCE`` are tied
low and its ``RESET_B`` high, so it sits at 0, is never reset and never
shifts. No spare is in a scan chain, and the chains are stitched before the
spares exist, so they are those of release 2.0's method unchanged.

A spare flop's clock pin hangs on the register tree of ``core_clk``. The tree
builder then places it in a leaf cluster within the kit's fanout limit, and
balances it with the registers around it, so a fix that adds a register stage
rewires only ``D`` and ``Q``. A tied-off clock pin would need a leaf net in
metal alone, whose buffer may already drive eight sinks, and the new sink
would come onto that leaf unbalanced. The cost is one clock sink a cluster:
18 in the partition beside its 5,221 registers, 27 at the top beside 8,570.

Protection
~~~~~~~~~~

Every spare, tie cell and tie net is named from the prefix ``spare_``, and
every script finds them by that prefix. From the moment they are made, spares
and tie cells are ``dont_touch``, so no repair resizes, buffers or removes
them, and ``LOCKED``, so no placer moves them: the detailed placements of the
flow, the clock tree's legalization, the repairs on the global and the
extracted routes, and the fill cells all go round them. The spare flops alone
lose ``dont_touch`` while the tree builder runs, since it moves each sink's
clock pin onto a leaf net and a ``dont_touch`` instance refuses that. They
get it back before the first repair behind the tree, and stay locked
throughout. ``make spare-report`` compares every spare with the table that
the flow wrote as it placed them, and fails where one is missing, moved,
turned or resized, connected beyond its ties and the clock, in a scan chain,
or inside a macro, its halo, a channel or a keep-out. After a metal-only fix
it takes the fix's table of used spares instead, and holds those spares to
their listed nets (integration guide, Spare cells).

Metal-only ECO
--------------

A metal-only ECO changes the partition's function in Metal1, Via1, Metal2,
Via2 and Metal3 alone, on a routed database, so that the base layers and the
eight masks from Via3 up stay as they are, as for a block whose masks are
already made. Release 2.2 added its canceller bypass this way to release
2.1's routed partition. The partition's abstract stayed its release 2.1 LEF,
byte for byte, and the top's layout did not change at all (run record
Release 2.2 metal-only ECO). Since release 2.3 the sources carry the bypass
and both levels are built from them, so the base holds no ECO. The method
below is release 2.2's, and a later fix can follow it (integration guide,
Spare cells).

A changed net is either new or an existing net that gains or loses a load.
Existing nets keep their wiring, since the upper segments of a net such as
``u_weight_engine.mu_copy[0]``, which ran on Metal4 in release 2.1's
layout, could not be put back within the allowed layers once destroyed. A lost load is cut back to the
first junction of the net, from the pin upward, and the cut never removes a
shape above Metal3. Where the branch came down from Metal4, its Via3 and the
Metal4 wire above stay on the net as a dead end, with a stub of Metal3 under
the via so that the via's pad keeps the layer's minimum area. A gained load
is tapped from the free middle of the net's nearest Metal2 or Metal3 wire,
kept 0.3 um from any other shape of the net.

The new wiring is routed in a session of its own, in which every net but the
new ones is held as special wiring, each of its shapes drawn exactly, so
that the router treats it as fixed metal and moves no neighbour. The router
may use Metal1 to Metal3 only. A spare cluster is crossed by the functional
nets' Metal2 and Metal3 wires, and its own tie nets run over the pins of its
spares. With those tie wires held, the router could not reach the taken pins
without shorts or spacing faults. A tie net that loses loads lies wholly on
Metal1 to Metal3 inside its cluster, so it is routed again with the loads
that stay, and no other existing net is routed again. Release 2.2's spliced
layout then had no routing rule or antenna violation.

The spares are chosen as the set that lies nearest the logic they change,
kind by kind, with every driver of an input and every load of an output
within the 320 um bound of Spare cells, and the least wire between the
chosen cells. For the bypass that put the decode of ``mu_copy`` in cluster
07, beside the registers it read, and the engine's and the canceller's
gates in cluster 08, 93 to 203 um from the logic they changed. A single
decode served both, since cluster 07 lay 282 um from cluster 08.
