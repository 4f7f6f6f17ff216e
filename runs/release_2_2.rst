Release 2.2
===========

Release 2.2 adds a canceller bypass at ``mu`` 15 to the partition as a
metal-only ECO of release 2.1's routed partition (run record Release 2.2
ECO). It was built from a clean checkout of commit ``1e49b41`` with an
empty build folder, in one run of::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make signoff-frozen SIGNOFF_FLAGS=--release

``make signoff`` checked the lock, rebuilt release 2.1's levels from the
locked sources and found the sums of its release run on both final DEFs,
the partition's GDS and its abstract (eco/frozen.sha256). It then made the
patched copy, checked it (``eco-check``), ran its model and synthesized the
patched RTL with the frozen script, made the ECO of the partition and the
top's DEF and GDS with it, and signed off ``slc_part_130_eco``,
``slc_part_eco``, ``slc_top_130_eco`` and ``slc_top_eco`` in turn from the
copy under the release bars. The project's checks ran on the ECO'd levels at
both grades, and eqcheck proved the ECO'd final netlist equal to the patched
RTL. It took 69 minutes, from 17:01 to 18:10 UTC, with a CI run of the same
commit sharing the machine for its first 16 minutes. All four configurations
gave SIGNOFF PASS, every project check passed (``signoff: every level and
check passed``) and ``make signoff`` ended with exit 0. ``make handoff``
then handed off the ECO'd levels with the constraints of each grade in
9 minutes and ended with exit 0. It read back every view of both levels at
both grades: worst setup +0.062 ns at 130 MHz and +0.406 ns at 115 MHz,
worst hold +0.040 ns at both. ``make signoff-frozen SIGNOFF_FLAGS=--release``
then signed off release 2.1's own four configurations on the rebuilt levels
in 49 minutes, to 19:08 UTC: ``slc_part_130``, ``slc_part``, ``slc_top_130``
and ``slc_top`` gave SIGNOFF PASS with 31, 31, 32 and 32 checks, and it
ended with exit 0.

Sign-off
--------

==================  =============  ======  ========  ========  =========  ==========  =================
Configuration       Verdict        Checks  Setup     Hold      Power      Mutants     Coverage,
                                                                          (all,       lines and
                                                                          control)    branches
==================  =============  ======  ========  ========  =========  ==========  =================
slc_part_130_eco    SIGNOFF PASS   31      +0.070    +0.035    25.884 mW  30/30,      98.3%, 93.0%
                                                                          18/20
slc_part_eco        SIGNOFF PASS   31      +1.073    +0.035    22.905 mW  30/30,      98.3%, 93.0%
                                                                          18/20
slc_top_130_eco     SIGNOFF PASS   32      +0.171    +0.029    124.82 mW  29/30,      98.4%, 95.1%
                                                                          20/20
slc_top_eco         SIGNOFF PASS   32      +0.500    +0.029    110.51 mW  29/30,      98.4%, 95.1%
                                                                          20/20
==================  =============  ======  ========  ========  =========  ==========  =================

Slack is in ns, setup at the slow corner and hold at the fast one, the worst
of every mode. Not applicable in each: lock and rebuilt, and at the
partition levels too, since the partition holds no hardened block. The lock
check is not applicable in the copy, which has no locked copies beside it;
``make signoff`` ran ``signoff lock`` in the checkout first:

.. code-block:: text

   pass files: 0 of 169 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The frozen checks passed 15 items at each partition grade and 21 at each
top grade, and the goals held the cells added, removed, resized and moved,
and at the top the nets routed again, at 0:

.. code-block:: text

   SIGNOFF PASS slc_part_130_eco: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS slc_part_eco: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS slc_top_130_eco: 32 passed; not applicable: lock, rebuilt
   SIGNOFF PASS slc_top_eco: 32 passed; not applicable: lock, rebuilt

The record check compared 23 figures of each partition configuration and 25
of each top configuration with runs/signoff.csv, recorded beforehand from
runs of their own, and passed. The surviving mutants are release 2.1's: the
partition's ``aux_valid`` and ``block_start`` control mutants and the top's
reset-stage test-mode pin.

Project checks
--------------

================================  ==============================================
Check                             Result on the ECO'd levels at both grades
================================  ==============================================
Floorplan and scan                every check passed, 5,221 scan flops on 4
                                  chains, 18 spare flops left out, chain tables
                                  of both levels release 2.1's
Clock-path slew                   at most 0.297 ns partition, 0.375 ns top,
                                  against 0.6 ns
Trunks                            316 partition and 618 top trunk nets, none
                                  off the rule
TopMetal2 spacing, channel        10.0 um closest; one plain channel, 29.76 um
Flat timing at 130 MHz            setup +0.057 ns, hold +0.030 ns
Flat timing at 115 MHz            setup +0.334 ns, hold +0.030 ns
Scan shift                        every chain of both levels
Four-state run of both netlists   no unknown control output
Spare report with the used table  passed; nor2_1 at 401.0 um as a note
DEF comparison                    Metal1, Via1, Metal2, Via2, Metal3 changed,
                                  no other layer, no cell
Equivalence, ECO'd netlist        1,135 points proved
================================  ==============================================

The ECO'd partition's DEF and GDS and the ECO'd top's DEF are byte for byte
those of the working build of the run record Release 2.2 ECO, so that
record's figures hold for the release:

.. code-block:: text

   b7e58d2853e3a3e689c5f9c9aa373b7b25b3838f04b469e36eefdb55676051b0  build/eco/part/final/slc_part.def
   b94f9b80bdb95ada75689ae1b7a3a205f6742d13dd2fe306edff114171f8a61b  build/eco/part/final/slc_part.gds
   9e6e039e5d3e70240a0a979359b231153a9b1432253d832654a11aff0e8393dd  build/eco/top/final/slc_top.def

The top's merged GDS differs from the working build's in its header's
dates alone; the top flow's merge does not fix them.

Before and after
----------------

Release 2.1's figures are those of its release run of ``a944830``.

======================================  ==============================  ==============================
Figure                                  Release 2.1                     Release 2.2
======================================  ==============================  ==============================
Function at ``mu`` 15                   step size 15                    canceller bypassed, weights held
Placed cells, partition and top         31,715 and 33,542               31,715 and 33,542
Spares left in each partition           234                             227
Setup, hold at 130 MHz, partition       +0.070, +0.035 ns               +0.070, +0.035 ns
Setup, hold at 130 MHz, top             +0.171, +0.029 ns               +0.171, +0.029 ns
Setup, hold at 115 MHz, partition       +1.073, +0.035 ns               +1.073, +0.035 ns
Setup, hold at 115 MHz, top             +0.500, +0.029 ns               +0.500, +0.029 ns
Flat setup, hold at 130 MHz             +0.057, +0.030 ns               +0.057, +0.030 ns
Flat setup, hold at 115 MHz             +0.334, +0.030 ns               +0.334, +0.030 ns
Worst path through the new logic        none                            +1.990 ns setup at 130 MHz
Power at 130 MHz, partition and top     25.883 and 124.818 mW           25.884 and 124.820 mW
Power at 115 MHz, partition and top     22.905 and 110.507 mW           22.905 and 110.509 mW
Top's own power at 130, 115 MHz         21.29, 18.89 mW                 21.29, 18.89 mW
IR drop at 130 MHz, partition and top   0.043% and 0.262%               0.043% and 0.262%
Partition wire length                   1,618,050 um                    1,619,740 um
Masks that differ from release 2.1      none                            Metal1, Via1, Metal2, Via2, Metal3
Rate and latency                        2,031 ksps, 5,656 cycles        2,031 ksps, 5,656 cycles
Coverage of the partition               98.3% lines, 92.9% branches     98.3% lines, 93.0% branches
======================================  ==============================  ==============================

The partition's ECO stage took 55 s in the working build, of which the
routing session took 4.1 s, and the top's 36 s (run record Release 2.2 ECO).
