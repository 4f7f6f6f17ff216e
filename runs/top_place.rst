Top level through global placement and global route
===================================================

``make top-place top-grt`` took ``slc_top`` from synthesis through its
L-shaped floorplan, scan stitching and global placement, then a global route,
with the four partitions as macros from an abstract of the placed partition
(ideal clocks). A clean rebuild took 1 min 32 s on four threads.

The L is 5,229.12 by 1,980.72 um with the notch corner at (3,137.76,
1,088.64) um. It is taller than the plan's 1.6 mm because the partition is
865.62 um high. The plain channel between ``u_part0`` and ``u_part1`` is
29.76 um and the output channel 60.00 um.

=================================  =====================================
Figure                             Result
=================================  =====================================
Cells after synthesis              22,153 (8,556 registers)
Setup before repair                -0.66 ns, ``scan_out[8]`` from ``u_part2``
                                   to the west edge against the 3.5 ns budget
Setup after repair                 +0.73 ns; +0.77 ns after global route
Hold at the fast corner            -0.61 ns into the 64x64's data pins,
                                   ideal clocks, before repair
Global route                       131 tracks of overflow against the
                                   reserved capacity, none over the
                                   physical tracks
Spine use, east to west            peak 70.1% at x = 3,050 um, 15 to 54%
                                   beside ``u_part0`` and ``u_part3``
IR drop at placement               0.63% on VDD and 0.29% on VSS, at default
                                   activity, without the partitions' current
=================================  =====================================

The stock routing reserves of 0.65 on Metal2 and 0.5 on Metal3 left 3,304
tracks of overflow, so the top's global route uses reserves of its own. The
spine's busiest stretch is beside the output channel, not beside ``u_part0``
and ``u_part3`` as the plan expected, because every partition bus is driven
separately from the top region.

The map below shows the global-route congestion over the spine, from
``make top-grt`` (``make pictures`` scales it). The marked cells crowd at the
mouth of the plain channel between ``u_part0`` and ``u_part1``, where the
buses from the top region turn down towards the band.

.. image:: ../doc/images/spine_congestion.png
   :alt: congestion of the top's global route over the spine
