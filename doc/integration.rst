Strawberry-SLC integration guide
================================

``slc_top`` is the Strawberry-SLC canceller as a hard block on IHP SG13G2. It
takes the beam stream from the link deserializer on ``link_clk`` at 100 MHz
and hands the cancelled beams to the correlator on ``core_clk`` at 115 MHz.
Its L-shaped outline holds four copies of the hardened partition ``slc_part``
(``u_part0`` to ``u_part3``), two SRAMs and the logic of the top region. You
place it once in each beam back-end ASIC, with the link deserializer in the
notch of the L.

The behaviour behind the ports is given in the Strawberry-SLC specification
(doc/specification.rst), and each port is described in the Strawberry-SLC
interface (doc/interface.rst, section slc_top ports). The sizes used here are
derived in the Strawberry-SLC physical plan (doc/physical.rst). The figures
come from the floorplan scripts, the constraints, the limits files, the final
DEF and the sign-off reports in build/.

.. image:: images/slc_top_routed.png
   :alt: slc_top after routing, with the four partitions in the south band
         and the leg, the spine between them and the top region beside the
         notch

Outline
-------

The origin is the southwest corner of the die. The die is an L made of the
south band and a leg above the west part of the band, and the notch is its
northeast corner. flow/top/outline.tcl derives the outline from the
partition's LEF, and the final DEF (build/top/final/slc_top.def) gives the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Figure
   * - Die polygon
     - (0, 0), (5,229.12, 0), (5,229.12, 1,145.34), (3,137.76, 1,145.34),
       (3,137.76, 2,090.34), (0, 2,090.34) um
   * - Width, the south band
     - 5,229.12 um
   * - Height, the leg
     - 2,090.34 um
   * - Notch
     - 2,091.36 x 945.00 um, from (3,137.76, 1,145.34) to
       (5,229.12, 2,090.34) um
   * - Area of the L
     - 8,954,304 um2
   * - Bounding box
     - 10,930,639 um2, the die area in the sign-off report
   * - Core margin
     - 20.16 um inside every edge that faces east or west and 22.68 um inside
       every edge that faces north or south, the notch's edges included
   * - Spine
     - y = 945.00 to 1,145.34 um across the band
   * - Top region
     - x = 1,719.84 to 3,117.60 um, y = 1,145.34 to 2,067.66 um

Rows, and therefore standard cells, lie only inside the core.

The block uses every metal layer over its whole outline. The top routes
signals on Metal2 to TopMetal1, the partitions on Metal1 to Metal5, and the
TopMetal2 supply straps cover the L, so plan no chip wiring across the block.
The notch is not part of the block and is left to the link deserializer. Its
two inner edges carry the stream pins and the status pins.

Macros and keep-outs
~~~~~~~~~~~~~~~~~~~~

====================================  ============  ======================  =============
Instance                              Master        Origin (um)             Orientation
====================================  ============  ======================  =============
``u_part0``                           ``slc_part``  (20.16, 22.68)          N
``u_part1``                           ``slc_part``  (1,749.60, 22.68)       N
``u_part2``                           ``slc_part``  (3,509.28, 22.68)       N
``u_part3``                           ``slc_part``  (20.16, 1,145.34)       FS, pins face
                                                                            south
``u_aux_cov.u_covariance.u_macro``    64x64 SRAM    (1,740.42, 2,003.30)    N
``u_aux_path.u_buffer.u_macro``       512x32 SRAM   (2,544.90, 1,876.32)    N
====================================  ============  ======================  =============

The keep-outs below lie inside the block. They are set by flow/top/rows.tcl
and stand in the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Keep-out
     - Where (um)
     - Kind
   * - Halo of every partition and SRAM
     - 10.08 um round the macro
     - Rows cut, pieces under 20 um dropped
   * - Plain channel, ``u_part0`` to ``u_part1``
     - x = 1,719.84 to 1,749.60 (29.76 um)
     - No rows
   * - Covariance SRAM
     - (1,720.26, 1,983.14) to (2,545.06, 2,067.66)
     - Placement blockage, 20.16 um round the macro within the core
   * - Auxiliary sample buffer
     - (2,524.74, 1,856.16) to (2,981.70, 2,067.66)
     - Placement blockage, 20.16 um round the macro within the core
   * - Spine between the western banks and the top region
     - (1,288.32, 945.00) to (1,719.84, 1,145.34)
     - Soft placement blockage
   * - Output channel, ``u_part1`` to ``u_part2``
     - (3,449.28, 22.68) to (3,509.28, 945.00)
     - Soft placement blockage

Buffers may still stand under a soft blockage.

Pins
----

The 202 signal pins stand in four rows, one on each of four edges. Each row is
centred on its part of the edge and alternates between two layers, beginning
with the first layer at the first port.

.. list-table::
   :header-rows: 1
   :widths: 17 37 7 13 8 18

   * - Edge
     - Ports, in order
     - Pins
     - Layers
     - Pitch
     - Pin centres (um)
   * - South, at the mouth of the output channel
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_gap``,
       ``out_excised``, ``out_data[63:32]``, ``core_clk``, ``core_rst_n``,
       ``out_data[31:0]``, from west to east
     - 71
     - Metal2, Metal4
     - 0.96 um
     - y = 0.60, x = 3,445.92 to 3,513.12
   * - Notch, east-facing (x = 3,137.76)
     - ``in_valid``, ``in_ready``, ``in_data[63:32]``, ``link_clk``,
       ``link_rst_n``, ``in_data[31:0]``, from south to north
     - 68
     - Metal3, Metal5
     - 2.52 um
     - x = 3,136.74, y = 1,533.42 to 1,702.26
   * - West, level with the spine
     - ``test_mode``, ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]``
       for n = 0 to 20, from south to north
     - 44
     - Metal3, Metal5
     - 4.20 um
     - x = 0.60, y = 955.08 to 1,135.68
   * - Notch, north-facing (y = 1,145.34)
     - ``stat_locked``, ``stat_frame``, ``stat_gap``,
       ``stat_gap_count[15:0]``, from west to east
     - 19
     - Metal2, Metal4
     - 1.92 um
     - y = 1,144.32, x = 3,160.32 to 3,194.88

As a result ``core_clk`` is on Metal4 at x = 3,481.44 um and ``core_rst_n`` on
Metal2 at x = 3,482.40 um. ``link_clk`` is on Metal3 at y = 1,619.10 um and
``link_rst_n`` on Metal5 at y = 1,621.62 um. Every ``scan_in`` is on Metal3 and
every ``scan_out`` on Metal5. The south row spans 67.44 um across the 60 um
mouth of the output channel.

Every pin is a rectangle 0.24 um wide and 1.20 um deep. On the south and west
edges it touches the die edge. On the two edges of the notch it stands 0.42
um, one track, inside the edge, because the router counts the notch as an
obstruction and takes a pin that touches it for a short. Your wires reach
these pins 0.42 um across the block's edge.

Partition pins
~~~~~~~~~~~~~~

The ``slc_part`` views in the hand-off have all 319 signal and clock pins on
the north edge, on Metal4, between the halos of the partition's two 512x32
SRAMs. There are 249 inputs, ``core_clk`` included, and 70 outputs. The pins
are spread evenly over the field and snapped to the 0.48 um tracks, so
neighbours stand 2.40 or 2.88 um apart.

==================  =========================================================
Figure              Value
==================  =========================================================
Pin centres         x = 441.60 to 1,258.08 um
Pin shape           0.20 x 1.00 um, y = 921.32 to 922.32 um
Order               ``scan_in``, ``test_mode``, ``scan_en``, ``core_rst_n``,
                    ``sch_*``, ``cfg_*``, ``bc_r_*``, ``bc_aux``,
                    ``bc_aux_valid``, ``mb_*``, ``po_*``, ``scan_out``, from
                    west to east
Clock pin           ``core_clk`` in the middle of ``bc_aux``, x = 850.08 um
==================  =========================================================

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.20 V. Its supply pins are
the top's TopMetal2 straps, which run from west to east over the whole L.

=====================  ==================================================
Figure                 Value
=====================  ==================================================
Straps                 34 ``VDD`` and 34 ``VSS``, 10 um wide
Order                  each ``VSS`` strap 10 um below a ``VDD`` strap,
                       one pair every 60 um
First and last         ``VSS`` at y = 37.68 to 47.68 um, ``VDD`` at
                       y = 2,037.68 to 2,047.68 um
In the band            18 ``VDD`` and 19 ``VSS``, x = 20.16 to 5,208.96 um
In the leg             16 ``VDD`` and 15 ``VSS``, x = 20.16 to 3,135.76 um
=====================  ==================================================

Inside the block the straps cross the partitions' own supply pins, which are
TopMetal1 stripes 2.2 um wide with a ``VDD`` and ``VSS`` pair every 50.16 um,
and join them through vias. The SRAMs' supply pins ``VDD!``, ``VDDARRAY!`` and
``VSS!`` are joined to ``VDD`` and ``VSS`` inside each level.

IR drop
~~~~~~~

The static drop of 2.5% per rail is shared between the two levels, because
their drops add. The shares are the ``ir_drop_pct`` limits of
signoff/slc_top.limits.toml and signoff/slc_part.limits.toml.

=============  =======  =========  ==========================================
Level          Share    At 1.20 V  Measured, worst rail
=============  =======  =========  ==========================================
``slc_top``    1.0%     12 mV      0.251% (3.02 mV) at 130 MHz, 0.222%
                                   (2.67 mV) at 115 MHz, straps fed at both
                                   ends
``slc_part``   1.5%     18 mV      0.041% (0.49 mV) at 130 MHz, 0.036%
                                   (0.43 mV) at 115 MHz
Per rail       2.5%     30 mV
=============  =======  =========  ==========================================

The figures come from the release 2.0 sign-off runs of all four
configurations (Strawberry-SLC run record Release 2.0), the partition's with
an ideal supply on every pin shape. Release 1.2 gave 0.168% and 0.051% at
115 MHz.
The top's sign-off configuration puts an
ideal supply at the two ends of each TopMetal2 strap, at x = 20.16 um in the
west and at x = 5,208.96 um in the band or 3,135.76 um in the leg, beside the
notch. Fed along their whole length, the release 1.0 layout gave 0.045%
(0.53 mV, ``VDD``), and at their ends 0.169% (run record Top IR drop with the
straps fed at their ends). Any drop in the chip's grid ahead of the
feed points adds to these figures.

The physical plan expects the chip to feed the straps only at the block's
west and east edges. At release 1.1's 107.7 mW it estimates that a 5.3 mm strap
of this width and pitch fed at both ends drops about 4 mV at its middle
(Strawberry-SLC physical plan, section IR drop), and the IR check above gives
2.02 mV. With the leg's straps fed from the west alone, because the notch is
left to the link deserializer, the same run record gives 2.44 mV (0.204%).
Include the block in the chip's IR analysis with the straps fed as your grid
feeds them.

The block draws 124.3 mW on the testbench workload at the typical corner at
130 MHz, about 104 mA at 1.20 V, and 110.0 mW at 115 MHz. Each partition
counts with the 25.8 mW (130 MHz) or 22.9 mW (115 MHz) of its own run.
Glitch power is left out, because the activity comes from a run without cell
delays.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

TopMetal2 lines wider than 5 um must stand 5 um apart where they run side by
side for more than 50 um (rule TM2.bR). The flow's technology LEF does not
carry this rule, so neither a grid generator nor a router will keep it for
you. Inside the block the closest such pair is 10.0 um apart
(scripts/tm2_spacing.tcl on the final DEF). Keep your own wide TopMetal2 at
least 5 um from the straps wherever it runs beside them.

Clocks
------

=============  ===================================  ==========  ==========  ===========
Clock          Pin                                  func        shift       Uncertainty
                                                                            setup, hold
=============  ===================================  ==========  ==========  ===========
``core_clk``   South edge, Metal4, x = 3,481.44 um  7.692 ns    40 ns       0.26 ns,
                                                    (130 MHz)   (25 MHz)    0.05 ns
                                                    or
                                                    8.695 ns
                                                    (115 MHz)
``link_clk``   Notch, Metal3, y = 1,619.10 um       10.0 ns     40 ns       0.26 ns,
                                                    (100 MHz)   (25 MHz)    0.05 ns
=============  ===================================  ==========  ==========  ===========

The two clocks are asynchronous. They meet only in the link FIFO and its reset
bridges, where the constraints bound each crossing to the grade's core period
without clock latency and check no hold (section Speed grades). ``link_clk``
clocks only the write side of the link FIFO and the ``in_*`` registers beside
its pin. ``core_clk`` clocks everything else, the partitions included.

Inside the block ``core_clk`` rises from its pin through the output channel to
a root in the spine. Its first repeater, an ``sg13g2_buf_16``, stands about
470 um up the channel with its input straight above the pin. The four
partitions' clock pins hang on a small tree of their own beside the root, so
the registers' tree does not wait for them. ``link_clk``'s port drives two
buffers, each of which takes half of its tree.

The insertion delay below is the mean clock arrival at the block's registers
in the sign-off runs of release 2.0, the same at both grades.

=================  ============  ============
Corner             ``core_clk``  ``link_clk``
=================  ============  ============
slow_1p08V_125C    2.25 ns       1.10 ns
typ_1p20V_25C      1.46 ns       0.70 ns
fast_1p32V_m40C    1.02 ns       0.48 ns
=================  ============  ============

Up to release 2.2 the partitions' registers saw ``core_clk`` about 0.23 ns
after the top's, by the partitions' timing views. Since release 2.3 the
partition's own tree is shorter (physical plan, Clock across the boundary).
Its registers see the clock a mean 1.287 ns after its clock pin at the slow
corner and 0.535 ns at the fast corner, against 1.499 and 0.603 ns before,
and the registers that capture its data inputs 1.174 and 0.488 ns after it.
In the top the partitions' input registers then see the clock 0.23 ns
(slow) and 0.09 ns (fast) before the top registers that launch into them,
and the boundary needs no hold buffers. These figures are from ``make
clock-boundary`` on the release 2.3 layout. At the slow corner every port register lies
within 0.149 ns of that mean. The slew at the register clock pins is at most
99.2 ps at the typical corner, where the sign-off run allows 150 ps, and the
whole clock path stays within 0.320 ns at the slow corner against the
grade's 0.6 ns.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in every clock domain that it reaches. Hold
either reset asserted for at least 8 cycles of the slower of the two clocks,
which is 80 ns with both clocks running.

==============  ==================================================================
Reset           Effect when asserted alone
==============  ==================================================================
``core_rst_n``  Resets the whole core, both sides of the link FIFO and the
                partitions. The slot timer, the configuration, the estimates,
                the pending and restart bits of the averages, the weights'
                valid bits and the decoder's lock are cleared.
                ``in_ready`` and ``out_valid`` are low while it is asserted,
                and ``out_valid`` stays low until the first frame after the
                reset reaches the output.
``link_rst_n``  Resets the write side of the link FIFO. Its synchronized copy
                resets the read side and the decoder's lock, frame in
                progress and packet in progress. Committed frames, the slot
                timer, the active configuration, a complete pending one and
                all estimates are kept, so the core runs gap frames until the
                decoder locks again. ``in_ready`` is low while either side of
                the link FIFO is in reset.
==============  ==================================================================

Behind the core synchronizer, a release stage in each unit of the top region,
in each spine bank and on the partitions' path holds the release back by one
more ``core_clk`` edge. Each stage is cleared asynchronously by the
synchronizer's output, so ``out_valid`` still falls as soon as ``core_rst_n``
is asserted. After ``core_rst_n``
rises, the top's core registers leave reset on the third ``core_clk`` edge
and the partitions' on the fifth, two edges after the top's as on assertion.
The release paths inside the block each take one ``core_clk`` period: from
the synchronizer to the stages, and from each stage to the registers of its
own unit (specification, Release stages).

In func mode the constraints time both reset pins as asynchronous inputs,
bounded to the grade's core period from the pin without clock latency and with
no hold check. Shift mode holds both inactive.

In ``test_mode`` each reset is taken straight from its pin through a
multiplexer placed after each release stage and after the last reset register
of each level, so shifting never toggles a reset. Hold both resets inactive in shift mode, because the
sign-off configuration takes them as static there (signoff/slc_top.toml).
The testbench pulses each reset alone and both together at the minimum
length (Top-level testbench, tb/README.rst, sections Timing at the ports and
Test mode).

Canceller bypass
----------------

From release 2.2 a block whose configuration has ``mu`` 15 bypasses the
canceller (specification, Configuration). Every beat of the block leaves
exactly as it came in, after the usual latency and with ``out_excised`` low,
and no beam's weights change. You use it while a test signal or a calibration
tone is on the beams, so that the canceller neither removes the signal nor
adapts its weights to it. Release 2.1 and earlier take ``mu`` 15 as a step
size and cancel flagged blocks with it, so on those releases it is no bypass.

To bypass the canceller around a test signal:

1. Send a configuration packet with ``mu`` 15 and the enables, ``T`` and
   ``N0`` that you want to keep. Send it at least 32 frames before the first
   frame of the test signal. A packet takes effect at the next block
   boundary, so the bypass then covers every block that holds the signal.
2. Send the test signal.
3. Send the packet that restores your step size no earlier than ``32 N``
   frames after the last frame of the test signal, with ``N`` from the table
   below. At least ``N`` clean blocks are then bypassed after the last block
   that holds the signal.

Each beam continues from the weights it had before the bypass, and a beam
that has never been updated starts from zero. A core reset ends a bypass,
because the configuration returns to ``mu`` 4.

Clean blocks after a test signal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The covariance averages keep running through a bypass, each block folded
with a half step. A test signal in block ``H``, followed by ``N`` clean
bypassed blocks, therefore enters the first update after the bypass with a
weight of ``2^-(N + 2)`` in the average of ``R`` and in ``e`` (specification,
Weight engine). The average of ``r`` of a beam carries it at the same weight
if the beam was flagged or disabled in every block from ``H`` to the last
bypassed block. A beam that was enabled and not flagged in one of them
restarts its average of ``r`` in the next block, which drops the test signal
from it. With no clean block the weight is a quarter.

Keep that weight below 1% of the first update. To first order, a share
``x`` of a foreign signal in ``r`` and ``R`` moves the weights by ``x`` of
their size and caps the echo suppression near ``-20 log10(x)`` dB. At 1% the
cap is about 40 dB, as deep as the first update after a clean bypass reaches
in the reference model's ``config`` case (table below). If you need deeper
suppression right after a bypass, keep more clean blocks. Each one halves the
weight and raises the cap by about 6 dB. For a test signal of the echo's
power, ``2^-(N + 2) < 0.01`` gives ``N + 2 >= 7``, so keep ``N = 5`` clean
blocks in the bypass, which leaves the test signal 0.78%. A test signal ``G``
times stronger than the echo in the auxiliary beams needs
``2^-(N + 2) G < 0.01``, that is ``N = ceil(log2(100 G)) - 2``.

==================================  ========================
Test signal against the echo        Clean blocks ``N``
==================================  ========================
Equal power or weaker (G <= 1)      5
10 dB stronger (G = 10)             8
20 dB stronger (G = 100)            12
30 dB stronger (G = 1000)           15
==================================  ========================

Release 2.2 measured this on the reference model with the ``config`` case,
whose test signal fills its bypassed block 5 (run record Release 2.2
metal-only ECO, section Model figures). The script that made the table ran on
release 2.2's patched copy and stands only at commit ``1e49b41``. Each row is
a stream of its own, whose noise from block 5 on is drawn anew. Beam 5's echo
suppression at the first update, with the test signal and without it, is:

==============  ======================  ================  ===============
Clean blocks    Weight of the signal    With the signal   Without it
==============  ======================  ================  ===============
0               25%                     15.2 dB           31.8 dB
1               12.5%                   20.6 dB           34.1 dB
3               3.1%                    29.0 dB           35.4 dB
5               0.78%                   39.3 dB           42.0 dB
6               0.39%                   41.7 dB           43.4 dB
==============  ======================  ================  ===============

The noise estimates run through a bypass too. An enabled beam that the test
signal leaves below its threshold takes an eighth of its power into its noise
estimate, and each later unflagged block removes only an eighth of the
excess, so the excess takes 35 blocks to fall below 1% (``(7/8)^35`` is
0.0093). To keep the estimates, clear the beams' enables in the packet that
starts the bypass and restore them in a packet that takes effect after the
last block of the test signal, while ``mu`` stays 15. A disabled beam keeps
its estimate and is never flagged.

Port budgets
------------

A budget is the time allowed outside the block. It counts from the mean
arrival of the port's clock at the block's port registers, because the
constraints take as reference the register nearest that mean once the clock
tree stands (``at_mean_arrival``). In the hand-off's mode constraints that
register is fixed, and each file names it at its head (section Hand-off
files). The minimum delay of every port is 0 ns.
Every input, the clocks included, is driven by an ``sg13g2_buf_4``, and every
output drives 25 fF.

The func mode holds ``scan_en`` and ``test_mode`` low. The shift mode holds
both high and runs both clocks at 40 ns. For an input the figure is its
maximum input delay, and for an output its maximum output delay.

.. list-table::
   :header-rows: 1
   :widths: 50 8 16 13 13

   * - Ports
     - Dir
     - Clock
     - func
     - shift
   * - ``in_valid``, ``in_data[63:0]``
     - in
     - ``link_clk``
     - 4.5 ns
     - 10.0 ns
   * - ``in_ready``
     - out
     - ``link_clk``
     - 4.5 ns
     - 10.0 ns
   * - ``out_ready``
     - in
     - ``core_clk``
     - 3.5 ns
     - 10.0 ns
   * - ``out_valid``, ``out_data[63:0]``, ``out_excised``, ``out_first``,
       ``out_gap``
     - out
     - ``core_clk``
     - 3.5 ns
     - 10.0 ns
   * - ``stat_locked``, ``stat_frame``, ``stat_gap``,
       ``stat_gap_count[15:0]``
     - out
     - ``core_clk``
     - 3.5 ns
     - 10.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[19:0]``
     - in
     - ``core_clk``
     - 3.5 ns
     - 10.0 ns
   * - ``scan_out[19:0]``
     - out
     - ``core_clk``
     - 3.5 ns
     - 10.0 ns
   * - ``scan_in[20]``
     - in
     - ``link_clk``
     - 3.5 ns
     - 10.0 ns
   * - ``scan_out[20]``
     - out
     - ``link_clk``
     - 3.5 ns
     - 10.0 ns
   * - ``core_rst_n``, ``link_rst_n``
     - in
     - none
     - see Resets
     - see Resets

The time that each budget leaves inside the block, and the wires behind it,
are derived in the Strawberry-SLC physical plan, section Port budgets.

The partition's views carry budgets of their own, set by the copy farthest
from the top region, with the same driver and load.

=============================================  ============  =======  =======
Ports                                          Clock         func     shift
=============================================  ============  =======  =======
Every ``slc_part`` port but ``core_clk``       ``core_clk``  4.0 ns   10.0 ns
=============================================  ============  =======  =======

Speed grades
------------

The block is signed off at two grades of ``core_clk`` from one layout, which
was made at the faster grade. The 130 MHz grade raises the sustained rate to
338.5 ksps for each lane, and the 115 MHz grade keeps the limits of release
1.2. Time the block at the grade that your chip runs. Uncertainty, derates,
transition limits, drivers and loads are the same at both grades, and so is
``link_clk``.

Each grade has its own mode constraints. The files of the 130 MHz grade
carry ``_130`` in their names (``slc_top_130_func.sdc``), and the 115 MHz
files keep the names of release 1.2. ``make handoff`` writes the views with the
constraints of the 130 MHz grade into ``build/handoff``, then reads the same
views back with those of the 115 MHz grade into ``build/handoff-115``, each
file under the name of the project's file.

.. list-table::
   :header-rows: 1
   :widths: 8 9 14 25 10 16 18

   * - Mode
     - Grade
     - Periods (``core_clk``, ``link_clk``)
     - ``slc_top`` budgets
     - ``slc_part`` budget
     - Crossing bound
     - Case analysis
   * - func
     - 115 MHz
     - 8.695 ns, 10.0 ns
     - ``in_*`` 4.5 ns, ``out_*`` and every other port 3.5 ns
     - 4.0 ns
     - 8.695 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - func
     - 130 MHz
     - 7.692 ns, 10.0 ns
     - ``in_*`` 4.5 ns, ``out_*`` and every other port 3.5 ns
     - 4.0 ns
     - 7.692 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - shift
     - 115 MHz
     - 40 ns, 40 ns
     - 10.0 ns at every port
     - 10.0 ns
     - 8.695 ns
     - ``scan_en`` 1, ``test_mode`` 1, ``core_rst_n`` 1, ``link_rst_n`` 1
   * - shift
     - 130 MHz
     - 40 ns, 40 ns
     - 10.0 ns at every port
     - 10.0 ns
     - 7.692 ns
     - ``scan_en`` 1, ``test_mode`` 1, ``core_rst_n`` 1, ``link_rst_n`` 1

The crossing bound is the ``set_max_delay`` without clock latency on the
link FIFO crossings in both directions. It is one functional core period of
the grade in both modes, and in the func mode it also bounds both reset pins.
The shift mode holds both resets inactive instead, because the tester holds
them so for the whole of shift and in test mode each reaches the flops
straight from its pin. The partition's constraints hold its ``core_rst_n``
in the same way. The minimum delay of every port is 0 ns at both grades.

Scan
----

Full scan covers every functional flip-flop of both levels. The spare flops
(Spare cells) stand outside the chains. The top has 21 chains, and no chain
mixes the two clocks.

=============  ==============================================  ============  ==============================
Chains         Path                                            Clock         Flops
=============  ==============================================  ============  ==============================
0 to 15        Chain 4p + c runs through chain c of            ``core_clk``  1,290 for c = 0, 1,291 for
               ``u_part<p>``                                                 c = 1 to 3
16 to 19       The top's ``core_clk`` registers, in four       ``core_clk``  1,861, 1,861, 1,861 and 1,859
               strips from west to east
20             The top's ``link_clk`` registers                ``link_clk``  1,114
=============  ==============================================  ============  ==============================

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at
25 MHz (40 ns). The longest chain holds 1,861 flops, so loading it takes
1,861 cycles, 74.44 us. ``scan_en`` also enables every clock gate, which is
the kit's gate with a test enable. No chain ends on a synchronizer's first stage, and every chain ends
on a flop with a driven reset, so each ``scan_out`` is known after a reset.

The order of each chain is listed in build/top/scan_chains.txt for chains 16
to 20 and in build/part/scan_chains.txt for the partition's chains 0 to 3.
Each chain begins with a heading line and then names its flops from
``scan_in`` to ``scan_out`` as the final netlist does:

.. code-block:: text

   chain 16 scan_in[16] scan_out[16] 1861
   u_frame_fifo.main_beats[55]$_DFF_P_
   u_frame_fifo.main_beats[56]$_DFF_P_

A shift simulation of the final netlists of both levels, with cell models
without delays, passed every chain. Its logs, scan_top/scan.log and
scan_part/scan.log, are written by ``make own-checks`` into build/checks_130
at 130 MHz and by ``make own-checks-115`` into build/checks.

Spare cells
-----------

From release 2.1 both levels carry spare cells for a metal-only fix. Their
design, count and grid are derived in the physical plan, section Spare cells.

What they are
~~~~~~~~~~~~~

Each level holds clusters of 18 cells, one in every tile of a grid over the
logic: 18 clusters in each ``slc_part`` and 27 in ``slc_top``, 12 along the
spine and 15 in the region beside the notch. A cluster holds one each of
``sg13g2_inv_1``, ``inv_2``, ``buf_1``, ``buf_2``, ``nand2_1``, ``nor2_1``,
``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``xnor2_1``, ``mux2_1`` and
the design's scan flop with reset, ``sdfrbpq_1``, and the tie cells that hold
their inputs: four ``tielo`` of at most eight inputs each and one ``tiehi``
for the flop's reset. Every input is tied, every output is open, and the
flop's clock pin is on the ``core_clk`` tree, in a leaf cluster like any
register. The flop sits at 0: ``D``, ``SCD`` and ``SCE`` tied low,
``RESET_B`` high. No spare is in a scan chain.

No functional cell stands further than 320 um from the nearest spare of any
kind, measured from cell centre to cell centre, except at the top inside its
keep-outs: the output channel and the blocked stretch of the spine, whose
cells, mostly buffers and inverters, are held to 1,250 um. At 320 um a detour through a
spare costs about 0.57 ns at the slow corner with the grade's derates.

How they are named
~~~~~~~~~~~~~~~~~~

Every spare, tie cell and tie net begins with ``spare_``, so a query by that
prefix finds them all in the DEF, the netlist and the database::

    spare_cNN_KIND_I     a spare or tie cell of cluster NN, for example
                         spare_c07_nand2_1_0 or spare_c07_tielo_2
    spare_cNN_lo_I       the net of the cluster's I-th tielo
    spare_cNN_hi_0       the net of its tiehi

The table that the flow wrote as it placed them, with the master, cluster,
origin and orientation of each, is build/part/spares.txt and
build/top/spares.txt in a build of the project. ``make spare-report`` lists
the clusters with their boxes and checks every spare against the table.

How a metal-only fix uses them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 made its canceller bypass this way, on release 2.1's routed
partition (run record Release 2.2 metal-only ECO). Since release 2.3 the
sources carry the bypass and the layout is built from them, so the base
holds no ECO and every spare is free. The scripts, the routing session and
the four sign-off configurations of release 2.2's ECO retired in release 2.3
and stand only at commit ``1e49b41``. A later fix takes the same steps with its
own scripts, and the targets in Checking a metal-only fix judge the result:

1. Write the fix as cells of the spare kinds and as pins that move to new
   nets. Read the gates from the routed netlist, not from the RTL, and write
   the RTL change in the exact form of the gate change, since equivalence
   compares every register's next state in every state.
2. Choose the spares: for each cell, the spare of its kind nearest the logic
   it changes, such that the driver of every input and every load of the
   output lie within 320 um. Write the choice as a table of used spares
   (format below) and commit it together with the script that wrote it.
3. Make the netlist edits. A spare's used inputs leave their tie nets, and
   its unused inputs stay tied. An existing net that loses a load is cut
   back from that pin to its first junction, never above Metal3. Where a
   cut leaves a via from Metal4 standing, a stub of Metal3 stays under it,
   so that its pad keeps its area. An existing net that gains a load keeps
   every wire, and the new load is tapped from the net's nearest Metal2 or
   Metal3 wire. A tie net that loses loads lies wholly on Metal1 to Metal3
   inside its cluster and runs over the pins that the fix takes, so it is
   routed again with the loads that stay.
4. Route in a session of its own, read from the DEF, in which every other
   net is held as special wiring and the new nets and branches are routed on
   Metal1 to Metal3 only. Splice the routed wiring back into the start's
   DEF. No cell moves, and the base layers and every layer from Via3 up
   stay as they were.
5. Check the spliced layout for routing and antenna rules, write the
   database, the GDS, the parasitics and the timing views of every corner,
   and compare the abstract written from it with the release's. The
   release's own LEF stays the view.
6. Check the result: equivalence against the fixed RTL, ``make
   spare-report-eco`` with the table of used spares and ``make def-compare``
   against the start (both below), and a whole sign-off run of each level
   and grade. Each run needs a configuration of the fix with a ``[frozen]``
   table that holds the base layers and every layer from Via3 up.

For a register stage, connect the spare flop's ``D`` and ``Q``. Its clock is
already on the tree. A load enable can use the flop's own scan multiplexer,
with ``SCE`` as the enable and ``SCD`` on ``Q``, which saves a spare MUX2. The
flop then stays outside the scan chains, which the fix must list as lost
coverage.

Release 2.2's fix
~~~~~~~~~~~~~~~~~

The bypass took seven spares in two clusters, in each of the four
partitions:

==========================  =======  ==========================================================
Spare                       Cluster  Use
==========================  =======  ==========================================================
``spare_c07_nand2_1_0``     07       NAND of ``mu_copy[0]`` and ``mu_copy[1]``
``spare_c07_a21oi_1_0``     07       NAND of ``mu_copy[2]`` and ``mu_copy[3]``, ``B1`` tied low
``spare_c07_nor2_1_0``      07       ``bypass``, set when ``mu_copy`` is 15
``spare_c08_nor2_1_0``      08       The engine's start for the load of ``todo``, low when bypassed
``spare_c08_inv_1_0``       08       Its complement, for the terms that keep ``todo``
``spare_c08_sdfrbpq_1_0``   08       ``out_bypass``, loaded at ``output_start`` through ``SCE``
``spare_c08_or2_1_0``       08       The flag of the beat, held low when ``out_bypass`` is set
==========================  =======  ==========================================================

It added 1,122 um of Metal2 and 739 um of Metal3 and took out 46 um and
125 um, and it changed the masks of Metal1, Via1, Metal2, Via2 and Metal3
only. No cell was added, removed, moved or resized. The partition's worst
setup and hold slack and its power did not move, and the worst path through
the new logic had 1.99 ns of setup slack at 130 MHz. The figures of each run
are in the run record Release 2.2 metal-only ECO.

The fix had its costs. The used flop, ``out_bypass``, stayed outside the
scan chains, so one flop went unscanned. The seven tie nets that lost loads
were routed again inside their clusters. Release 2.1's sources were locked,
so release 2.2 kept the change as patches applied to a copy of the project
and ran its model, testbenches and sign-off from that copy, beside a rebuild
of release 2.1's levels checked against their sums. The sign-off command
refuses a frozen start that is the final file byte for byte, so the ECO'd
top's DEF was release 2.1's written again by the router, and the frozen
check compared the two.

In release 2.2's layout 227 of the 234 spares remained in each partition: 16
of ``nor2_1``, 17 each of ``nand2_1``, ``a21oi_1``, ``inv_1``, ``or2_1`` and
``sdfrbpq_1``, and 18 of every other kind. With two NOR2 gone from clusters
07 and 08, a cell near them stood up to 401 um from the nearest NOR2, over
the 320 um bound, and a later fix on that layout could build a NOR2 there
from an ``o21ai_1`` with ``B1`` tied high. Every other kind stayed within the
bound. In the release 2.3 base build every input of the partition's spares
is on its tie net again, 486 pins in all (run record Cell breakdown tables).

Checking a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

A fix lists the spares that it uses in a table, one line per spare after
any comment lines that begin with ``#``. Each line gives the spare's name,
master and cluster, its origin in database units as in the spares table,
and then ``pin=net`` for every signal pin of the spare. A pin left on its tie
net names the tie net, and net names are written as the DEF writes them,
with escaped brackets (``u_weight_engine.mu_copy\[0\]``):

.. code-block:: text

   # name master cluster x y pin=net ...
   spare_c08_inv_1_0 sg13g2_inv_1 08 721920 461160 Y=eco_test_inverted A=_10662_

The targets below check the partition after a fix. Set the variables on the
make command line:

==============  ================================  ==========================================
Variable        Default                           What it names
==============  ================================  ==========================================
``ECO_DEF``     none, must be set                 The partition's DEF after the fix
``ECO_USED``    none                              The table of used spares, which
                                                  ``make spare-report-eco`` needs
``ECO_START``   build/part/final/slc_part.def     The final DEF that the fix starts from
``ECO_SPARES``  build/part/spares.txt             The spares table of that release
``ECO_CHAINS``  build/part/scan_chains.txt        The scan chains of that release
``ECO_ALLOW``   none                              Sections that may change, such as
                                                  ``SPECIALNETS`` or ``VIAS``
``ECO_WINDOW``  round the changes                 The picture's window, x0 y0 x1 y1 in um
==============  ================================  ==========================================

``make spare-report-eco`` runs the spare report with the table. Every used
spare must carry exactly its listed nets, and every other spare must still be
as it was placed, with tied inputs and an open output. The report fails on a
spare in use that the table does not list (``used listed``), on a listed pin
that the layout does not carry (``used connections``), on an entry that is no
spare of the release or lacks a signal pin (``used table``) and on a line that
it cannot read. It lists each used spare with its cluster, kind and nets and
the distance to the farthest cell that it connects to, tie nets and the
flop's clock aside, against the 320 um bound. A used spare flop stays outside
the scan chains, and the report gives it as lost coverage. The distance
figures then count only the spares that remain. Where a used spare leaves a
kind beyond the bound, the figure is printed as a ``NOTE`` and does not fail,
because it tells the next fix where that kind has run out.

``make def-compare`` compares the DEF after the fix with its start. It lists
cells added, removed, moved, turned or resized, and fails on any. It lists
the nets added and removed, the pins that each changed net gained and lost,
the wire length in um and the via count that each net gained and lost by
layer, and the masks that change. It fails where a layer other than Metal1,
Via1, Metal2, Via2 and Metal3 changes, where the special nets or any other
section change (unless ``ECO_ALLOW`` names it) and on any statement that it
cannot read. Note that wiring which is written in other pieces counts as
changed even where it draws the same shapes, so the list of masks can be
longer than the true one, never shorter.

``make eco-picture`` renders the region of the change from the DEF after the
fix, with the supply and the layers above Metal3 hidden, into
build/checks/eco_picture/eco.png. The added wiring is filled in yellow, the
removed wiring outlined in cyan and the used spares are framed in orange,
with a legend below.

``make eco-test-def`` makes a test fix from the final partition in
build/checks/eco_test. It puts the spare inverter of the cluster nearest the
middle on a nearby functional net and lets it drive the cluster's spare flop,
whose output takes over a nearby cell's input. The new wires are L-shaped, in
Metal1 to Metal3. You can try the targets on it:

.. code-block:: sh

   make eco-test-def
   make spare-report-eco ECO_DEF=build/checks/eco_test/slc_part.def ECO_USED=build/checks/eco_test/spares_used.txt
   make def-compare ECO_DEF=build/checks/eco_test/slc_part.def
   make eco-picture ECO_DEF=build/checks/eco_test/slc_part.def ECO_USED=build/checks/eco_test/spares_used.txt

On release 2.1's final partition the comparison of the test fix ends as
follows:

.. code-block:: text

   def_compare: wiring in all: Via1 +6 -3, Metal2 +15.21 -1.32 um, Metal2 patch +0 -1, Via2 +6 -2, Metal3 +34.74 -11.94 um
   PASS special nets: 0 changed
   PASS header: design, die area, rows, tracks and grid unchanged
   PASS other sections: unchanged: NONDEFAULTRULES PINS VIAS
   def_compare: masks changed: Metal1 Via1 Metal2 Via2 Metal3
   PASS layers: 0 changed layers outside Metal1 Via1 Metal2 Via2 Metal3
   def_compare: PASS

``make spare-report-demo`` also plants three faults in a test fix of the
placed partition: a used spare left out of the table, a table entry that the
layout does not carry and an unreadable table line. ``make def-compare-demo``
plants a Metal4 jog with its Via3, a cell moved by one site, a shortened
supply stripe and unreadable wiring in a test fix of the final partition.
Each must fail.

Long-life grade
---------------

constraints/grade.tcl applies the long-life grade on top of the installed kit.
Both levels were signed off with it, so time the paths between the chip and
the block at the same grade.

==================  ==========================================================
Setting             Value
==================  ==========================================================
Cell derate         1.092 late (5% OCV times 4% aging), 0.95 early
Net derate          1.05 late, 0.95 early
Transition          1.2 ns at most on data, 0.6 ns on clock paths
Clock trunks        Metal4 and Metal5 at twice the minimum width and spacing
==================  ==========================================================

Source the script after the clocks of a mode are created, as the block's own
constraints do:

.. code-block:: tcl

   create_clock -name core_clk -period 8.695 [get_ports core_clk]
   set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
   set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
   source constraints/grade.tcl

At the clock-tree stage of a placed layout, set ``::grade_trunks`` before the
constraints are read again. The script then creates the rule ``grade_trunk``
once, keeps clock routing on Metal4 and Metal5, and gives the rule to every
clock net that drives a buffer, an inverter or a clock gate. It prints
``grade: clock trunk rule on N nets``. Without a layout it prints ``grade: no
layout loaded, clock trunk rule skipped`` and sets only the derates and
limits.

.. code-block:: tcl

   set ::grade_trunks 1
   read_sdc $::env(SDC_FILE)

The project's own mode constraints source this script. The hand-off's mode
constraints carry its derates and transition limits themselves, so you need
the script only for your own constraints and your clock-tree stage.

Clock trunk report
------------------

scripts/trunk_report.tcl measures the clock trunks of a routed DEF. It follows
the clock nets from every clock input port and takes as a trunk each net that
drives a clock buffer, inverter, gate or multiplexer. A trunk must lie on
Metal4 or Metal5 at twice the layer's minimum width, with twice the minimum
spacing to every other net. Wire that lies wholly within 4 um of a pin of its
own net is the router's way into that pin and may use any layer and width.
The report fails on a trunk shape off the rule, a trunk too close to another
net, a trunk over a macro or a trunk net that is not routed.

In a checkout, ``make part-trunks`` and ``make top-trunks`` run it on the
final layouts and leave their logs in build/part/logs/trunk_report.log and
build/top/logs/trunk_report.log. On another layout, set the flow's platform
variables and the DEF, and run the script in the place-and-route tool named
in tools/README.rst, which takes OpenROAD's command line:

.. code-block:: sh

   platform=$FLOW_HOME/platforms/ihp-sg13g2
   sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
   export TECH_LEF=$platform/lef/sg13g2_tech.lef
   export SC_LEF=$platform/lef/sg13g2_stdcell.lef
   export ADDITIONAL_LEFS="$sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
   export SLOW_LIB_FILES="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
       $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
   export SLC_DEF=build/part/final/slc_part.def
   $PNR -no_init -exit scripts/trunk_report.tcl

``$PNR`` stands for that tool. For the top, add the partition's LEF to
``ADDITIONAL_LEFS`` and its slow Liberty to ``SLOW_LIB_FILES``. OpenROAD 26Q2
itself stops with an error, because its Liberty cells have no
``is_clock_gate`` property. ``SLC_TRUNK_WIDTH_FACTOR`` and
``SLC_TRUNK_SPACING_FACTOR`` change the factor of 2 to test the report.

The report prints the trunk and pin-access wire by layer and width, lists the
faults and ends with its verdict. It sources scripts/trunk_rule.tcl from its
own folder. On the top's final layout of release 1.1 its summary lines read
as follows:

.. code-block:: text

   trunk_report: 607 trunk nets, width factor 2.0, spacing factor 2.0, stub reach 4.00 um
   trunk_report: 4 narrow pieces covered by wide wire, 0.0 um of trunk over macros
   trunk_report: 0 trunk segments closer than 2.0 times the minimum spacing
   trunk_report: PASS

scripts/clock_slew.tcl checks the slew at every pin of the clock tree against
the grade's 0.6 ns in one mode and corner. ``make part-clock-slew`` and
``make top-clock-slew`` run it in both modes at the slow, typical and fast
corners.

Hand-off files
--------------

``make handoff`` collects the delivery in build/handoff/. README.rst names the
run that made it, and the manifest gives the commit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - ``slc_part``
     - GDS, LEF, Liberty at the slow, typical and fast corners, the final
       netlist, SPEF at each corner, and the SDC of each mode (func and shift)
   * - ``slc_top``
     - GDS merged with the partitions' and the SRAMs' layouts, LEF, Liberty
       at each corner as the block's timing model, the final netlist with
       the four partitions as instances of ``slc_part``, SPEF at each corner,
       and the SDC of each mode
   * - Scripts and reports
     - constraints/grade.tcl, scripts/trunk_report.tcl and the rule that it
       sources (scripts/trunk_rule.tcl), with the trunk report and the
       clock-path slew report of each level
   * - Manifest
     - The checksum of every file and the commit that they were built from

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Each
corner's SPEF is extracted with that corner's rules: the flow's nominal rules
at typical, and at slow and fast the nominal rules with every entry scaled by
the kit's own ratio of its maximum or minimum rules to their nominal, with the
technology LEF's via resistances (tools/README.rst). Each corner's Liberty
view is written from that corner's SPEF alone. Views of the kit's standard
cells and SRAMs are not part of the set.

Mode constraints
~~~~~~~~~~~~~~~~

The hand-off holds one SDC file for each level and mode in constraints/:
``slc_part_func.sdc``, ``slc_part_shift.sdc``, ``slc_top_func.sdc`` and
``slc_top_shift.sdc``. Each file sources nothing, and you can read it with
``read_sdc`` after you link the level's netlist, at any corner.

The project's mode constraints take every port budget from the sign-off
command's port-budget helper, which measures the clock tree of the layout in
the session. ``make handoff`` sources them on the final layout with the SPEF
of all three corners and writes what they resolve to. Each written file holds:

* the mode's clocks, with their uncertainty and propagation
* the case analysis on ``scan_en`` and ``test_mode``
* the crossing and reset exceptions of ``slc_top``
* the port drivers and loads
* the grade's derates and transition limits
* every input and output delay as a number, with its clock and reference pin

The file's head names the constraints it was written from and the reference
pin of each clock. That pin is the register clock pin nearest the mean arrival
of its clock over the slow, typ and fast corners, and the port delays count
from the clock's arrival there. The clock trunk rule of the grade is a routing
rule and is not part of the file.

Before the files are handed off, each is timed on the final layout at all
three corners in a session of its own, and so are the project's constraints.
The two must give exactly the same worst setup and hold slack and worst check
of each kind at every corner, the same count of unconstrained endpoints, and
the same setup and hold slack at every port. Otherwise ``make handoff`` fails.

A session that sources the project's constraints with one corner loaded lets
the helper choose its register from that corner alone, so its worst slack can
differ from the hand-off's by a few picoseconds (run record Hand-off mode
constraints, section Read-back).

What is not signed off
----------------------

Release 2.1's one layout, with its spare cells, gave SIGNOFF PASS on both
levels at 130 MHz and at 115 MHz under the release bars, and every project
check passed on it, the spare report among them (README.rst, Targets). Its
missed targets of cell count and the top's own power concern neither the
views nor their use. The items below are
weaknesses of the design and its verification that remain open.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Open item
     - State
   * - Steady echoes
     - Both averages fold with a step of one half, so a steady echo is
       averaged less deeply than with a quarter step. The lowest suppression
       in the test case ``echo_range`` is 12.6 dB against its bound of 10 dB
       (its ``info.txt``, and the Strawberry-SLC run record Release 1.2 model
       figures beside the quarter step's).
   * - Reset during a restart
     - No testbench run resets the core while a restart bit is set. The
       model's tests cover the reset of the pending and restart bits.
   * - Gap frames in the testbench
     - Gaps inside a block and a pause right after a packet header are
       compared bit-exactly in ``gap_middle``, which ``make sim`` judges. The
       sign-off bench holds at most twelve runs, so the sign-off command
       counts ``gap_middle`` for coverage and mutants only, and a release
       leaves it out. No run pauses after a header across a block boundary
       (Strawberry-SLC design review, finding R2-5).
   * - DRC
     - At a release of this size the DRC of both levels runs the kit's main
       rules only.
   * - Partition mutants
     - Two control mutants of the partition survive the sign-off command's
       mutant check, because no test at the ports can tell them from the
       design. Assertions inside the partition in ``make sim`` catch both
       (Top-level testbench, section Internal checks).
   * - Spare cells
     - No metal-only fix has been made with the spares yet. The top's
       cells inside its keep-outs lie up to 1,107 um from the nearest
       spare, beyond the 320 um that holds elsewhere. A spare flop that a fix
       uses is outside the scan chains until the fix stitches it.
   * - Release stage mutant
     - One mutant of the top's release stages survives (the pin input of a
       stage's test-mode multiplexer stuck high), because no run at the ports
       resets the configuration in test mode. The project's reset stage bench
       catches it.

The sign-off reports (build/signoff/NAME/report.json for ``slc_top``,
``slc_part``, ``slc_top_130`` and ``slc_part_130``) also note what their
checks left out.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limit
     - State
   * - Density
     - The DRC of neither level checked density, so the TopMetal2 density of
       25% to 70% in every 200 um window is unchecked.
   * - Merged layout
     - The top's DRC and LVS take ``slc_part`` and the SRAMs as black boxes.
       The partition passed its own DRC and LVS, and the merged GDS has not
       been checked as a whole.
   * - Supply feed
     - The IR check feeds each TopMetal2 strap at its two ends (see IR
       drop). Current density is not judged.
   * - Timing across the hierarchy
     - The sign-off run times the top with the partition's Liberty views.
       The project's flat timing of the top with its four partitions, on the
       final netlists and parasitics, gives setup +0.057 ns and hold
       +0.030 ns at 130 MHz (build/checks_130/flat_130/summary.txt), and
       +0.334 ns and +0.030 ns at 115 MHz
       (build/checks/flat/summary.txt).
   * - Capture
     - Only func (``scan_en`` and ``test_mode`` low) and shift (both high)
       are constrained, so capture with ``test_mode`` high and ``scan_en``
       low has not been timed.
   * - Clock crossings
     - The crossing check reads structure only. Gray coding, pulse widths and
       the stability of the FIFO words are left to the testbench, and the
       static resets in shift are listed with a reason and not verified.
   * - Trunk spacing
     - The router's checker held the trunk nets to the LEF's spacing, not to
       the doubled spacing of the rule. The trunk report measures the doubled
       spacing itself and finds no trunk too close at either level.
   * - Port budgets
     - The mode constraints compute the budgets with the sign-off command's
       helper (``/opt/signoff/sdc.tcl``). Without it, replace those lines
       with fixed input and output delays.
