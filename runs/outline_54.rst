Partition sized for its final utilization
=========================================

The first routed partition was 57.2% utilized against the 54% target, and
the floorplan check failed on its final DEF. The outline had been sized from
the cell area at the floorplan, with the scan flops in place, but the clock
tree, the hold and slew repairs and the antenna diodes then added 9.4% to
the cell area (0.522 to 0.571 mm2). The floorplan script now counts 10% of
growth, and both levels were rebuilt from synthesis with ``make part-final
part-views top-final``.

=======================================  ==================  ==================
Figure                                   Before              After
=======================================  ==================  ==================
Partition core                           1,692.00 x 858.06   1,692.00 x 914.76
                                         um (227 rows)       um (242 rows)
Partition die                            1,699.68 x 865.62   1,699.68 x 922.32
                                         um                  um
Utilization at the floorplan             53.9%               50.6%
Utilization, final layout                57.2%               53.6%
Partition setup, slow corner (sign-off)  +0.977 ns           +0.910 ns
Partition hold, fast corner (sign-off)   +0.063 ns           +0.081 ns
Partition sign-off                       SIGNOFF PASS        SIGNOFF PASS
Top setup, slow corner (sign-off)        +0.498 ns           +0.448 ns
Top hold, fast corner (sign-off)         +0.021 ns           +0.077 ns
Top height H                             1,980.72 um         2,090.34 um
Top die area (the L)                     8,491,762 um2       8,954,304 um2
=======================================  ==================  ==================

The top's first floorplan on the taller partition stopped with MPL-0034:
``u_part3`` would have reached 2,067.66 um, above the core's top edge at
2,060.10 um. At 0.45 H the leg no longer held the partition, so the outline
script now takes the larger of the spine's edge over 0.55 and the leg's own
height. The notch is then 45.2% of H instead of 45%.

Chain ends
----------

The four-state run on the scan-stitched netlists found every ``scan_out``
unknown after reset, because each chain ended on a flop whose reset pin is
tied. Both stitching scripts now move to the end of each chain the last flop
that has a driven reset and is not a synchronizer first stage. The partition's
chains now end on ``r_valid``, ``u_sample_buffer.enable_q[1]`` and other
flops with a reset.

Top clock trunks
----------------

The top's trunk report still found 26 shapes off the rule on the rebuilt top.
Most lay in one cluster of tree buffers of the top region's gated clocks,
which the legaliser had put side by side in two rows (y = 1,485.54 and
1,152.90 um). The router reached their pins on Metal2 and Metal3 for up to
6.5 um, beyond the 4 um of pin access that the report allows. The top's
clock repair now pads the 1,899 cells on the trunk nets by two sites on each
side before its last legalisation. The report then found 15 shapes: nine
short Metal4 and Metal5 pieces at 0.20 um or less on one net
(``clknet_0__00473_``) in the same cluster, three small pieces on a
``link_clk`` net beside it, two Metal3 jogs of 2.9 and 5.3 um, and the first
8.64 um of ``core_clk`` from its pin on the south edge, which stay at the
pin's width.

A third attempt routed the trunk nets that were off the rule again after
detailed routing, in up to three rounds, with every other wire in place. A
trial of that on the padded layout, with the five listed nets, left only the
``core_clk`` piece. Built into the flow as a hook after detailed routing, with
two free pin slots on each side of ``core_clk``, it did not converge: the
rounds found 10, 9, 8 and 8 nets, and the report then found 17 shapes off
the rule and 3 trunk segments too close, some of them on nets that had been
clean. The ``core_clk`` piece stayed at 8.64 um although its nearest
neighbours were then 2.88 um away. The hook and the pin change were taken
out again.

Two more changes followed. The ``core_clk`` piece came from the repeater's
input standing 8.64 um east of the clock pin: in a trial with the pin moved
under that input the trunk left the pin at 0.40 um. The clock root script now
places the repeater with its input straight above the pin, which cleared that
piece. Padding the trunk cells by four sites instead of two gave 11 shapes but
also 2 trunk segments too close to each other, so the padding stays at two.

==============================================  ===================
Top trunk report                                Shapes off the rule
==============================================  ===================
Trunks held to their layers                     27
Tree cells padded by two sites                  15
Reroute after detailed routing, in the flow     17, and 3 too close
Repeater above the clock pin (kept)             13
Padding of four sites                           11, and 2 too close
==============================================  ===================

The 13 shapes left are Metal2 and Metal3 jogs of 0.3 to 4.2 um, 26 um in all
against 208 mm of trunk, at the pins of the tree buffers of the link FIFO's
16 clock gates, which stand close together beside the FIFO. The trunk report
of the top stays open with that figure.

=====================  ========  ========  ========
Top stage (func)       Setup     Hold      Shift
                                 (fast)    setup
=====================  ========  ========  ========
Placement              +0.414    -0.234    +0.594
Clock tree             +0.206    +0.079    +0.129
Global route           +0.418    +0.102    +4.289
Final, extracted       +0.441    +0.062    +4.762
=====================  ========  ========  ========

Figures are from ``make top-stages`` on the padded top, in ns, with the
flow's own extraction. Hold at placement is before repair with ideal clocks.

Sign-off
--------

Whole sign-off runs with ``--record`` on the rebuilt layouts gave SIGNOFF PASS
for ``slc_part`` (27 checks). The first run of ``slc_top`` passed 28 checks
and failed ``crossings`` only on its pending row, which the command asks to
remove once nothing fails under it. After the row was removed and the clock
root placed above its pin, the second run gave SIGNOFF PASS (29 checks).

=====================================  ===========  ===========
Figure (sign-off command)              slc_part     slc_top
=====================================  ===========  ===========
Setup, slow corner                     +0.910 ns    +0.354 ns
Hold, fast corner                      +0.081 ns    +0.074 ns
Clock latency                          1.18 ns      2.63 ns
Clock skew                             0.184 ns     0.391 ns
Port skew                              0.064 ns     0.184 ns
Clock-pin slew, typical corner         90.4 ps      108.5 ps
Power                                  22.5 mW      107.9 mW
Static IR drop                         0.039%       0.049%
Utilization                            53.6%        68.0%
=====================================  ===========  ===========

``make own-checks`` on those layouts then passed every project check but the
top's trunk report: flat timing at every corner and mode (setup +0.353 ns,
hold +0.044 ns at the fast corner), the clock-path slew of both levels (at
most 0.331 ns at the slow corner), TopMetal2 spacing, the plain channel, the
partition's floorplan and scan check (53.6%), the scan shift simulation of all
4 partition and 21 top chains, and the four-state runs on the RTL and on both
netlists.

The floorplan check had stopped on the routed partition with an error, because
the router's database has no ``getShapes`` on a wire. It now reads the shapes
with the shape iterator, and it found 9,470 signal shapes above the top layer
when that layer was set to Metal4. The flat timing check found no parasitics,
because the sign-off command now names each corner's file after its voltage
and temperature, and it now takes the one file of each corner.

Clean rebuild
-------------

``make signoff`` on a clean checkout of commit ``572ff4c`` rebuilt both
levels from the RTL in 83 minutes on four layout threads and eight sign-off
workers. Every figure above came out the same, and the only failure was the
top's trunk report.

::

    PASS  lock         2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3082 s
    PASS  record       23 of 23 items passed
    SIGNOFF PASS slc_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  crossings    6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS slc_top: 31 passed; not applicable: frozen, rebuilt, faults
    trunk_report: FAIL, 13 shapes off the rule, 0 too close, 0 nets not routed
    flat: PASS (with parasitics)
    own-checks: failed: top-trunks
    signoff: failed: own-checks

The partition's mutant run in that rebuild caught 30 of 30 mutants and 18 of
20 control mutants, after the longer ``first_block`` case. The two survivors
are described in the bench notes.
