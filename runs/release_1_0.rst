Release 1.0
===========

Release 1.0 was built from a clean checkout of commit ``14865ac`` with an
empty build folder, in one run of::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run rebuilt the partition and the top to GDS, signed off each level under
the sign-off command's release bars, ran the project checks and built the
hand-off views. It took 40 minutes. Both levels gave SIGNOFF PASS, every
project check passed and the hand-off target passed.

Sign-off of both levels
-----------------------

=====================  ============================  ============================
Check                  ``slc_part``                  ``slc_top``
=====================  ============================  ============================
Verdict                SIGNOFF PASS, 30 checks       SIGNOFF PASS, 31 checks
Setup, worst           +0.910 ns                     +0.388 ns
Hold, worst            +0.081 ns                     +0.080 ns
Port skew, slow        0.064 ns                      0.187 ns (``core_clk``)
Clock-pin slew, typ    90.4 ps                       91.2 ps
Power, typical         22.5 mW                       107.7 mW
Static drop, worst     0.039%                        0.045% (``VDD``)
Utilization            53.6%                         68.0%
Placed cells           30,961                        36,933
Die area               1,567,649 um2                 10,930,639 um2 (bounding box)
Mutants caught         30 of 30, 18 of 20            30 of 30, 20 of 20
Lines and branches     98.3%, 92.6%                  98.4%, 94.9%
=====================  ============================  ============================

Lines from the partition's run::

    PASS  drc          3 of 3 items passed, 515 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 512 s
            note: survivor 100 (control): rtl/part/slc_product_lanes.v:52: aux_valid stuck at 1 in 'tick[c] & aux_valid', in the logic of u_product_lanes.g_pair[4].u_gate.enable
            note: survivor 108 (control): rtl/part/slc_detector.v:62: 'beam == 3'd0' inverted, in the logic of u_detector.block_start
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lines from the top's run::

    PASS  drc          3 of 3 items passed, 968 s
            note: black boxes, not checked inside: slc_part (passed in .../signoff/slc_part/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 878 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS slc_top: 31 passed; not applicable: frozen, rebuilt, faults

The goals are the outlines of the locked limits, 1,568,000 um2 at most for
the partition and 10,931,000 um2 at most for the top's bounding box, and the
per-beam rate of 1,794 ksps or more (1,797 measured).

Project checks
--------------

=========================  ===================================================
Check                      Result
=========================  ===================================================
Partition floorplan        Pass: 53.6% utilization, SRAMs in their corners,
                           4 chains over all 5,163 scan flops
Clock-path slew            Pass: at most 0.337 ns partition and 0.334 ns top,
                           slow corner, against 0.6 ns
Trunk report               Pass: 306 partition and 636 top trunk nets, none
                           off the rule, none too close
Top floorplan              Pass: plain channel 29.76 um, TopMetal2 lines
                           10.0 um apart
Flat timing                Pass: setup +0.413 ns, hold +0.080 ns, through the
                           partition pins +0.099 ns hold at fast
Scan shift                 Pass: 4 partition chains and 21 top chains
Known outputs after reset  Pass: RTL and both final netlists
=========================  ===================================================

The top's routing stage found 2 trunk segments too close to a supply via
before its reroute, and none after the first round::

    trunk_reroute: 0 shapes off the rule and 2 too close, on 2 nets
    trunk_reroute: round 1 reroutes 2 nets: clknet_2_0__f__00458_ clknet_2_0_0__00444_
    trunk_reroute: round 1 kept, 0 shapes off the rule and 0 too close

Hand-off
--------

``make handoff`` wrote 41 files into build/handoff with a manifest of commit
``14865ac0a034b7cbca0355ff0135c8b234087367`` and read every view back.

=====================  ======================================================
Folder                 Files
=====================  ======================================================
``slc_part/``          ``slc_part.gds``, ``.lef``, ``.v``, Liberty and SPEF
                       at slow, typ and fast, and ``reports/`` with the trunk
                       report and six clock-path slew reports
``slc_top/``           ``slc_top.gds`` (merged), ``.lef``, ``.v``, Liberty and
                       SPEF at slow, typ and fast, and ``reports/`` as above
``constraints/``       ``grade.tcl``, ``slc_part.sdc``, ``slc_part_func.sdc``,
                       ``slc_part_shift.sdc``, ``slc_top.sdc``,
                       ``slc_top_func.sdc``, ``slc_top_shift.sdc``
``scripts/``           ``trunk_report.tcl``, ``trunk_rule.tcl``
``manifest.txt``       Commit, report verdicts, size and SHA-256 of each file
=====================  ======================================================

The read-back timed each netlist with its Liberty, SPEF and constraints at
every corner and mode. For the top, with its own corner-extracted SPEF and the
partition views, it gave::

    read_views: slc_top func slow setup +0.227 ns, hold +0.284 ns
    read_views: slc_top func fast setup +3.112 ns, hold +0.061 ns

These figures come from the hand-off's own corner extraction of the top, with
the kit-derived slow and fast rules, and lie below the sign-off command's
because the sign-off extracts the top with nominal resistance and scaled
capacitance (tools/README.rst, Parasitics).

What was not checked
--------------------

The extra DRC rules were left out at both levels, as the release bars do for
designs over 10,000 cells, and density was not checked. The top's DRC and
LVS take the partitions and the SRAMs as black boxes. ``gap_middle`` runs as
an extra bench, which a release leaves out. ``make sim`` and CI judge it.
