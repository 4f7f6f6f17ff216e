Top clock tree, routing and merged GDS
======================================

``make top-final`` took ``slc_top`` from placement through the clock tree,
routing, fill and a GDS merged with the partition's and the SRAMs' layouts,
on the partition's final views.

============  ========  ==========  ========  =========  ========
Stage         Setup     Hold slow,  Shift     Cell area  Wall
                        fast        setup     (mm2)
============  ========  ==========  ========  =========  ========
Placement     +0.428    -0.574,     +2.849    0.746      42 s
                        -0.237
Clock tree    +0.131    +0.323,     +2.082    0.806      18 s
                        +0.145
Global route  +0.519    +0.332,     +2.990    0.830      14 s
                        +0.105
Final         +0.478    +0.284,     +3.181    0.830      34 s
                        +0.112
============  ========  ==========  ========  =========  ========

Hold at placement is with ideal clocks and before repair. All figures are in
ns from the flow's own reports.

core_clk rises from its pin on the south edge through a ``buf_16`` in the
output channel to a root in the spine, and the tree is balanced against the
partitions' insertion delay from their views, so the four partition clock
pins arrive within about 0.01 ns of each other. A skew bound of 0.25 ns and a
slew target of 0.14 ns keep the clock-pin slew under 150 ps at the typical
corner, where 0.15 ns had left four pins at 150.35 ps.

Faults found and fixed
----------------------

=================================================  ==========================  ========================
Fault                                              Seen                        Fix
=================================================  ==========================  ========================
Spine overflow beside ``u_part0`` and ``u_part3``  1,608 tracks on 1,128       Lower route reserves, a
                                                   edges                       soft blockage over that
                                                                               stretch, a full reroute
Link FIFO storage wires                            vertical overflow in a      FIFO region 600 by
                                                   300 um column               330 um
Spine logic in the output channel                  cells drifting in           soft blockage
Router shorts at the notch                         87 violations at pins on    notch pins 0.42 um
                                                   the notch edge              inside the edge
``scan_en`` slew                                   2.414 ns on 212 pins        layout times the
                                                                               mode-free SDC
Hold at the fast corner                            -0.032 ns at sign-off       HOLD_SLACK_MARGIN 0.15
=================================================  ==========================  ========================

On the final layout the sign-off command's slack, clocks, electrical,
placement, macros, grid, routing and antenna checks passed, with setup
+0.498 ns and hold +0.021 ns. The TopMetal2 spacing check found 10.0 um
between the closest wide straps that run side by side for over 50 um, and
the plain channel is 29.76 um.

What is left
------------

The trunk report on the top fails on 27 shapes at single width on Metal3 to
Metal5, all short pieces near clock-gate pins in the top region. The top
flow does not yet hold its trunks to their layers for the router as the
partition does. The hold margin of 0.15 ns costs about 4,150 hold buffers and
leaves only 21 ps.
