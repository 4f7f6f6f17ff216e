Partition clock tree, routing and sign-off
==========================================

``make part-final part-views`` took ``slc_part`` from its placed database
through the clock tree, global and detailed routing, fill and GDS, and wrote
its LEF and its Liberty at each corner, each in a session of its own.

=====================  ======  ========  =========  ========  ================================
Stage                  Wall    Setup     Hold       Overflow  Notes
=====================  ======  ========  =========  ========  ================================
Clock tree             10 s    +0.977    +0.100     n/a       980 tree buffers, skew 126 ps,
                                                              468 hold buffers
Global route           5 s     +0.987    +0.099     0         830 tracks before three extra
                                                              rounds, 88 hold buffers
Detailed route, fill   5 s     n/a       n/a        n/a       236, then 8, then 0 violations;
                                                              antennas 40, 2, 0
Final, extracted       4 s     +0.895    +0.066     n/a       0.831 mm2 of cells, 57.2%
=====================  ======  ========  =========  ========  ================================

Setup is at the slow corner and hold at the fast one, in ns.

Clock tree
----------

Without a skew bound the tree builder spent 0.84 ns of skew on timing, so the
tree is bounded to 0.15 ns. The builder put its root in the middle of the
core, 400 um below the clock pin, and a root buffer placed by distance added
0.9 ns of latency, so one ``sg13g2_buf_8`` now stands just inside the pin.
The grade's rule of double width and spacing on Metal4 and Metal5 is the only
non-default rule and sits on 316 trunk nets.

The first detailed route joined nearby clock-gate pins on Metal2 and Metal3
for up to 19 um, and the trunk report found 46 segments off the rule. The
trunk nets are now held to Metal4 and Metal5 for the router too, and the
report finds 27,225 um of trunk on Metal4 and 35,383 um on Metal5, all at
0.40 um, with only pin-access stubs elsewhere.

Sign-off
--------

Three whole sign-off runs were made. In each, every check but ``record``
passed; ``record`` needs a recorded row in runs/signoff.csv.

=====  ===================================================  =========
Run    Change before the run                                Hold
=====  ===================================================  =========
1      none                                                 +26 ps
2      root buffer inside the clock pin                     +15 ps at
                                                            ``A_DIN[4]``
3      0.05 ns more hold margin at the SRAM clock pins,     +63 ps
       for the repairs only
=====  ===================================================  =========

A flat margin of 0.15 ns everywhere would have added about 1,200 buffers, so
the margin was raised only at the SRAMs. Run 3 gave setup +0.977 ns, clock
latency 1.21 ns, skew 0.163 ns, port skew 0.075 ns, clock-pin slew 90.5 ps
at the typical corner, 22.6 mW and 0.04% static drop, with no router, DRC or
LVS marker. The clock-path slew check found at most 0.282 ns at the slow
corner against the 0.6 ns limit.

What is left
------------

The final layout is 57.2% utilized against the 54% target, because the tree,
the hold buffers and the diodes add about 20,000 um2 after the floorplan. The
floorplan check passes at placement (56.0%) and fails on the final DEF. A core
of about 909 um (13 more rows) would bring it back to 54%, which also moves
the top's outline, so it is left for the next pass.
