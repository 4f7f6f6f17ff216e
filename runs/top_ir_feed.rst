Top IR drop with the straps fed at their ends
=============================================

The top's sign-off configuration used to feed each supply net over all its
pin shapes, so the IR check saw an ideal supply along the whole length of
every TopMetal2 strap. The chip may feed the straps only at the block's west
and east edges, and no run had checked that feed. The configuration now feeds
each strap at its two ends, at the points that ``make top-feed`` writes from
the final DEF.

Both runs judged the release 1.0 layout of commit ``14865ac``, on copies of
its build folders of both levels and of the partition's sign-off output::

    signoff run signoff/slc_top.toml --only ir -j 4 --out build/signoff/ir_before
    signoff run signoff/slc_top.toml --only ir -j 4 --out build/signoff/ir_edge

The first ran with the configuration of commit ``27d309d``, the second with
that of commit ``866c70a``. Each took between 3 and 4 minutes.

Straps
------

The final DEF holds 34 ``VDD`` and 34 ``VSS`` straps on TopMetal2, 10 um
wide, as flow/top/pdn.tcl draws them. Every strap begins at x = 20.16 um, the
core's west edge. The 37 straps of the band end at x = 5,208.96 um, the core's
east edge, and the 31 of the leg at x = 3,135.76 um, 2 um short of the notch.
The outline script puts the leg's core edge at x = 3,117.60 um, so the leg's
straps run 18.16 um past it. The feed points follow the DEF.

Results
-------

The power is the same in every run, 107.7 mW on the testbench workload at the
typical corner, each partition with the 22.5 mW of its own run.

============================  ============  ============  ===========  ==========
Feed                          ``VDD``       ``VSS``       ir_drop_pct  ir_drop_mv
============================  ============  ============  ===========  ==========
Whole straps (``ir_before``)  0.0445%,      0.0405%,      0.0445       0.534
                              0.534 mV      0.486 mV
Both ends (``ir_edge``)       0.1648%,      0.1686%,      0.1686       2.023
                              1.98 mV       2.02 mV
============================  ============  ============  ===========  ==========

The whole-strap figures equal those of the release 1.0 sign-off run. Lines
from the edge-fed run::

    PASS  ir           2 of 2 items passed, 190 s
            note: static, with ideal supplies: VDD at the 68 points of power.sources; VSS at the 68 points of power.sources

    drop/VDD  0.16475 % (at most 1), 1.98 mV at clock_rise19840 (3476.4, 473.007)
    drop/VSS  0.16858 % (at most 1), 2.02 mV at output9488 (3460.62, 476.585)

The mean drop over the supply pins of the voltage report rose from 0.042 to
0.542 mV on ``VDD`` and from 0.043 to 0.570 mV on ``VSS``. The worst cells stay
where they were, in the output channel between ``u_part1`` and ``u_part2``.
The worst rail uses 17% of the top's 12 mV share.

The leg's straps end beside the notch, which the chip leaves to the link
deserializer. A third run fed them at their west ends alone, with the band fed
as above (a copy of the configuration outside the project, ``ir_west_leg``).
The worst drop then moved to the foot of the leg, near (2,610, 1,155), and rose to
2.42 mV on ``VDD`` and 2.44 mV on ``VSS`` (0.2036%).

What failed or stays unchecked
------------------------------

A first run without the partition's sign-off output in ``build/signoff``
counted each partition with 0 W and printed no note of it (17.7 mW in all
instead of 107.7 mW). With the whole straps fed it still gave 0.534 mV, so
that figure alone does not show the fault. The runs above were made with the
partition's output of the release run copied in.

Current density is not judged. The drop in the chip's own grid ahead of the
feed points, and the partition's own drop (0.039% in the release 1.0 run),
come on top of these figures.
