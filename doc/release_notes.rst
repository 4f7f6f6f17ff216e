Strawberry-SLC release notes
============================

Strawberry-SLC has been signed off in seven releases, 1.0 to 2.3. Releases 1.0
to 1.2 are signed off at 115 MHz at the long-life grade. From release 2.0 one
layout, made at 130 MHz, is signed off at 130 MHz and at 115 MHz. Every
release is rebuilt from its own commit (section Rebuilding a release).

Release 2.3
-----------

Release 2.3 takes release 2.2's canceller bypass at ``mu`` 15 into the base
and lays both levels out again, as the fourth attempt at release 1.1's own
targets, this time at the causes that their breakdowns name. Its base, from
commit ``d077e52``, carries the bypass in the RTL, the reference model, the
model's tests, the case generator and the ``config`` case, as release 2.2's
patches write them. The eco/ folder retires with its patched copy, its checks
and the four ECO sign-off configurations, and ``make signoff`` is again the
chain of both levels at both grades. The bypass probe stays as ``make
bypass-reset``, with its unflagged run as the planted failure, in CI.

The changes, each behind a line of a breakdown (run record Release 2.3
layout):

* Tie cells are shared up to the fanout limit of 8 after the resize and kept
  whole (physical plan, Tie cells).
* ``scan_en``, ``test_mode``, the test-mode resets and the top's FIFO
  read-row enables get buffer trees by plan at their floor, kept from the
  repairs (physical plan, Static trees).
* The broadcast buses get repeaters along the spine at a derived pitch
  (physical plan, Spine repeaters).
* The partition's clock tree is shorter where it was slow, its input
  registers' clock gates hang one level higher, and the top builds the
  partitions' clock branch without the data paths. The boundary then needs
  no hold buffers (physical plan, Clock across the boundary).
* Each SRAM's clock leaf hangs one level higher, ahead of its read registers.
* In the RTL, the lanes hold their operands through canceller jobs that the
  canceller drops, the spine's auxiliary pair multiplexer holds between valid
  beats, and clock gates serve the canceller's parts, the decoder's header
  registers and the scheduler's gap history. Every port behaves as before,
  cycle for cycle (run record Power by unit).

The release commit is ``4fc70d7``, and the release run was made on a clean
checkout of it. ``make signoff SIGNOFF_FLAGS=--release`` took 66 minutes
and ``make handoff`` 10 minutes (run record Release 2.3).

====================  ==============  =======  ==========  ==========  ===========  ============
Configuration         Verdict         Checks   Setup (ns)  Hold (ns)   Power        Placed cells
====================  ==============  =======  ==========  ==========  ===========  ============
``slc_part_130``      SIGNOFF PASS    31       +0.198      +0.027      24.115 mW    30,103
``slc_part``          SIGNOFF PASS    31       +1.201      +0.027      21.340 mW    30,103
``slc_top_130``       SIGNOFF PASS    32       +0.068      +0.039      115.42 mW    30,440
``slc_top``           SIGNOFF PASS    32       +1.071      +0.039      102.18 mW    30,440
====================  ==============  =======  ==========  ==========  ===========  ============

The top's power includes the four partitions at their own runs' figures. The
top's own power is 16.821 mW at 115 MHz and 18.966 mW at 130 MHz, and the
partition's 21.340 mW at 115 MHz, so release 1.1's power targets are met, and
so is the top's placed-cell target of 31,000. The partition's 30,103 placed
cells stay above its 29,000, below the floor of 29,201 that its breakdown
gives with this RTL and synthesis (signoff/pending). Every
project check passed at both grades, the equivalence check proved the final
partition netlist equal to the RTL at 1,159 points, and the hand-off read
back every view at both grades, with a worst setup of +0.022 ns at 130 MHz
and +1.025 ns at 115 MHz and a worst hold of +0.029 ns at both. The
partition's coverage is 98.3% of lines and 93.0% of branches and the top's
98.4% and 95.1%. The mutant check caught 30 of 30 and 18 of 20 in the
partition and 29 of 30 and 19 of 20 at the top.

Release 2.2
-----------

Release 2.2 adds a canceller bypass to the partition. A block whose
configuration has ``mu`` 15 leaves exactly as it came in, with every excision
flag low, and the weight engine takes no step for it, so every beam keeps its
weights, bank pointer and valid bit. The detector, the noise estimates and
both covariance averages run as in any other block, and ``mu`` 0 to 14 keep
their meaning (specification, Configuration). Release 2.1 and earlier take
``mu`` 15 as a step size.

The change is a metal-only ECO of release 2.1's routed partition, the way a
block whose base layers are on mask is changed. Seven spare cells of
clusters 07 and 08 (two NOR2, a NAND2, an AOI21 used as a NAND2, an
inverter, an OR2 and the scan flop) are wired in with 1,122 um of Metal2 and
739 um of Metal3, and only the masks of Metal1, Via1, Metal2, Via2 and
Metal3 change. No cell is added, removed, moved or
resized, the partition's LEF and pins are release 2.1's byte for byte, and
the top's layout is release 2.1's with the ECO'd partition's views. The change
was kept as patches in eco/, applied to a copy of the project in the build
folder, since release 2.1's sources were locked (guide Release 2.2 change, in
eco/ at ``1e49b41``).

The release commit is ``1e49b41``, and the release run was made on a clean
checkout of it. ``make signoff SIGNOFF_FLAGS=--release`` took 69 minutes and
``make handoff`` 9 minutes. The run checked the lock (0 of 169 locked files
missing or changed), rebuilt release 2.1's levels with the sums of its release
run, made the ECO and signed off the four ECO configurations under the
release bars.

====================  ==============  =======  ==========  ==========  ===========
Configuration         Verdict         Checks   Setup (ns)  Hold (ns)   Power
====================  ==============  =======  ==========  ==========  ===========
``slc_part_130_eco``  SIGNOFF PASS    31       +0.070      +0.035      25.884 mW
``slc_part_eco``      SIGNOFF PASS    31       +1.073      +0.035      22.905 mW
``slc_top_130_eco``   SIGNOFF PASS    32       +0.171      +0.029      124.82 mW
``slc_top_eco``       SIGNOFF PASS    32       +0.500      +0.029      110.51 mW
====================  ==============  =======  ==========  ==========  ===========

The frozen checks passed 15 items at each partition grade and 21 at each top
grade. They held the partition's ports, pins, pin order, outline, clock tree,
placement, base layers and every layer from Via3 up, and the top's netlist
and every layer, with no cell added, removed, resized or moved and no net
routed again. Setup, hold and power did not move at either level or grade,
and the worst path through the new logic has 1.99 ns of setup slack at
130 MHz. Every project check passed on the ECO'd levels at both grades, and
the equivalence check proved the ECO'd netlist equal to the patched RTL at
1,135 points. The partition's coverage is 98.3% of lines and 93.0% of
branches, and the top's 98.4% and 95.1%. The mutant check caught 30 of 30
mutants and 18 of 20 control mutants in the partition, and 29 of 30 and 20
of 20 at the top. The hand-off read back every view of both levels at both grades, with a
worst setup of +0.062 ns at 130 MHz and +0.406 ns at 115 MHz and a worst hold
of +0.040 ns at both.

Each partition holds 25,657 cells after synthesis of the patched RTL,
against 25,562 for release 2.1's, and the top 22,318.

``make signoff-frozen SIGNOFF_FLAGS=--release`` then signed off release 2.1's
own four configurations on the rebuilt levels in 49 minutes. ``slc_part_130``,
``slc_part``, ``slc_top_130`` and ``slc_top`` gave SIGNOFF PASS with 31, 31,
32 and 32 checks. The two commits that follow ``1e49b41`` in release 2.2,
``fc3b86e`` and ``8d9dcc9``, change only documents and the pending list.

These commands of ``1e49b41`` retire with eco/:

==========================  ======================================================
Command at ``1e49b41``      What it did
==========================  ======================================================
``make signoff``            Release 2.2's chain, from the lock check and the
                            rebuilt levels with their sums (eco/frozen.sha256)
                            through the patched copy, the ECO of both levels, the
                            four ECO configurations, the project's checks on the
                            ECO'd levels at both grades (``make own-checks-eco``)
                            and the ECO's equivalence
``make signoff-frozen``     Release 2.1's levels rebuilt and checked against their
                            sums, and ``slc_part_130``, ``slc_part``,
                            ``slc_top_130`` and ``slc_top`` signed off on them
``make eco``                The patched copy in build/eco/tree with its checks,
                            its model and cases, every testbench run on the
                            patched RTL, the patched ``config`` case failing on
                            the frozen RTL, and the bypass probe in ``reset_core``
``make eco-bench-check``    Design, testbench, coverage and mutants of both levels
                            under the sign-off command, from the patched copy
``make eco-part``           The ECO of the partition in build/eco/part, and ``make
                            eco-top`` the top with it in build/eco/top
``make ci``                 Besides the checks that remain, the patched copy with
                            its checks, model, cases and ``config`` run, the
                            patched ``config`` case failing on release 2.1's RTL,
                            the core resets in bypassed blocks, and the ECO's
                            netlist edits on the placed partition proved equal to
                            the patched RTL
==========================  ======================================================

The ECO left these limits at release 2.2:

* The used spare flop, ``out_bypass``, stays outside the scan chains, so one
  flop is not scanned (run record Release 2.2 metal-only ECO, section Not
  checked).
* Existing functional nets keep their wiring, but the seven tie nets that
  lose loads to the ECO are routed again inside their clusters, on Metal1 to
  Metal3, because their wires ran over the pins that the ECO takes (physical
  plan, Metal-only ECO).
* The sign-off command takes a frozen start that is the final file byte for
  byte as a mistaken configuration. The ECO'd top's DEF is therefore release
  2.1's written again by the router, and its frozen check compares the two.
* The ECO took both NOR2 of clusters 07 and 08, so a functional cell at
  (589.0, 481.9) um stands 401.0 um from the nearest spare NOR2, over the
  320 um bound. The spare report prints it as a note. A later fix there can
  build a NOR2 from an OAI21 with ``B1`` tied high (integration guide,
  Release 2.2's fix).
* Only one of the sign-off command's mutants fell in the new logic, and the
  ``config`` case caught it. Each half of the change was also taken out by
  hand, and both fail the ``config`` case and the bypass probe.
* CI proved the ECO's netlist edits on the placed partition, and the routed
  netlist's proof ran in ``make signoff``.
* Release 2.2's rows of runs/signoff.csv come from runs of the four ECO
  configurations from the patched copy, with DRC, coverage, mutants,
  gate-level runs and faults left out.
* Area and power recovery at the top was left to a later release, as was the
  partition's power above release 1.0's 22.50 mW.

The run records are Release 2.2 (runs/release_2_2.rst), Release 2.2
metal-only ECO (runs/release_2_2_eco.rst) and Release 2.2 change on the
testbench (runs/eco_bench_2_2.rst).

Release 2.1
-----------

Release 2.1 designs spare cells into both levels, on release 2.0's sources,
so that a late functional fix can be made in the metal layers alone. Each
partition holds 18 clusters and the top 27, one in every tile of a grid over
the logic. A cluster holds 13 spares (inverters and buffers at X1 and X2,
NAND2, NOR2, AND2, OR2, AOI21, OAI21, XNOR2, MUX2 and the design's scan flop
with reset) and the five tie cells that hold their inputs. That comes to 324
cells in each partition, 1.02% of its 31,715 placed cells, and 486 at the
top, 1.45% of 33,542. No functional cell is further than 320 um from the
nearest spare of any kind, a detour of 0.57 ns at the slow corner (physical
plan, Spare cells), except the top's cells inside its keep-outs, mostly
buffers, which are held to 1,250 um. Every spare is tied, named from the
prefix ``spare_``, ``dont_touch`` and locked from global placement on, and
outside the scan chains. The spare flops hang on the clock tree. The
integration guide, section Spare cells, says how a metal-only ECO uses them.

The floorplan, pins, power grid, clock structure and repair settings are
release 2.0's. The top's repair on the extracted routes now also mends slew
and load, which one spine net needed (run record Release 2.1, section Slew
on the spine).

The release commit is ``a944830``. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of it, then ``make handoff``, took 78 minutes, and the
four configurations gave SIGNOFF PASS under the release bars.

====================  ==============  =======  ==========  ==========  ===========
Configuration         Verdict         Checks   Setup (ns)  Hold (ns)   Power
====================  ==============  =======  ==========  ==========  ===========
``slc_part_130``      SIGNOFF PASS    31       +0.070      +0.035      25.88 mW
``slc_part``          SIGNOFF PASS    31       +1.073      +0.035      22.90 mW
``slc_top_130``       SIGNOFF PASS    32       +0.171      +0.029      124.82 mW
``slc_top``           SIGNOFF PASS    32       +0.500      +0.029      110.51 mW
====================  ==============  =======  ==========  ==========  ===========

Both levels met setup and hold in every mode and corner at 130 MHz, and
every project check passed, the spare report among them. Flat timing gave
+0.057 ns setup and +0.030 ns hold at 130 MHz, and +0.334 ns and +0.030 ns
at 115 MHz. The partition's coverage is 98.3% of lines and 92.9% of
branches, and the top's 98.4% and 95.0%. The mutant check caught 30 of 30
mutants and 18 of 20 control mutants in the partition, and 29 of 30 and 20
of 20 at the top. The hand-off read back every view at both grades, with a
worst setup of +0.062 ns at 130 MHz and +0.406 ns at 115 MHz and a worst hold
of +0.040 ns at both.

Against release 2.0 the spares cost each partition 0.2% of its power and the
top 0.33 mW of its own at 115 MHz, and setup at 130 MHz lost 0.047 ns in the
partition and 0.032 ns at the top (run record Release 2.1, section Before
and after). The top's functional cells grew by 282. Synthesis gave 45 fewer
and the layout's repairs 327 more, which this release did not break down by
kind. The hold repair still pads the partition inputs behind their own clock
branch (run record Release 2.0, section Cells and power).

The commits from ``a944830`` to ``6539ba6`` change only documents, the
pending list, the two pictures of the spares and the script that prints the
run record's tables. ``make ci`` passed on a clean clone of ``e7dfaa1``, the
release's code before the record, in 938 s, and of ``4fdf73a``, which adds
the documents, in 822 s. The run record is Release 2.1
(runs/release_2_1.rst).

Release 2.0
-----------

Release 2.0 closes the same block at a second, faster grade, with
``core_clk`` at 130 MHz (7.692 ns) in the functional mode, the long-life
grade, ``link_clk`` at 100 MHz and the shift mode at 25 MHz as before. One
layout, made at 130 MHz, is signed off twice, as ``slc_part_130`` and
``slc_top_130`` under the 130 MHz limits and as ``slc_part`` and ``slc_top``
under the 115 MHz limits. Each beam then runs at 2,031 ksps at 6 lanes, with
the latency unchanged at 5,656 cycles.

Release 2.0 starts from a new base whose sources carry release 1.2's
function. Both covariance averages fold with a step of one half, and the
averaged cross-covariance of a beam restarts from the block's sum after a
block that updated the beam's noise estimate (specification,
Cross-covariance and Detector). For the faster grade each 512x32 SRAM has
its own input registers and a sharp clock, the partition's scan chains end
beside their output pins, the top's core reset is released through a stage
in each region (specification, Release stages), the partitions' clock pins
have a tree of their own, and each grade has its own mode constraints and
design description (run record The 130 MHz work).

The release commit is ``929f67e`` and the release run's commit ``8efc56c``.
``929f67e`` keeps the build inputs of ``8efc56c``, and the commits between
change only documents, the pending list and the testbench's guide.
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``8efc56c``,
then ``make handoff``, took 74 minutes, and the four configurations gave
SIGNOFF PASS under the release bars.

====================  ==============  =======  ==========  ==========  ===========
Configuration         Verdict         Checks   Setup (ns)  Hold (ns)   Power
====================  ==============  =======  ==========  ==========  ===========
``slc_part_130``      SIGNOFF PASS    31       +0.117      +0.036      25.83 mW
``slc_part``          SIGNOFF PASS    31       +1.120      +0.036      22.86 mW
``slc_top_130``       SIGNOFF PASS    32       +0.203      +0.020      124.25 mW
``slc_top``           SIGNOFF PASS    32       +1.206      +0.020      109.99 mW
====================  ==============  =======  ==========  ==========  ===========

Both levels met setup and hold in every mode and corner at 130 MHz, and
every project check passed. Flat timing gave +0.095 ns setup and +0.020 ns
hold at 130 MHz, and +1.098 ns and +0.020 ns at 115 MHz. The partition
places 31,387 cells and the top 32,774. The partition's coverage is 98.3% of
lines and 92.9% of branches, and the top's 98.4% and 95.0%. The mutant check
caught 30 of 30 mutants and 18 of 20 control mutants in the partition, and
29 of 30 and 20 of 20 at the top. The hand-off read back every view at both
grades with setup and hold met, 39 files in build/handoff (130 MHz) and 39 in
build/handoff-115. The partition's power, like release 1.2's, is above
release 1.0's 22.50 mW, and the top's own power is 18.56 mW at 115 MHz.

An earlier release run of ``553338a`` built the same layout, but its 130 MHz
configurations failed on the testbench's ``slow_input`` run, which judged
one block only. That run now judges blocks 1 to 5 at both grades (testbench
guide, Generated streams), and the sign-off configurations plant two faults
in the gap path that it must catch. A first run at ``9fa6aa6`` gave the
verdicts of ``553338a``, but its hand-off read-back missed setup by 0.048 ns
on one top path at 130 MHz (run record Release 2.0, section Hand-off). The
commits after ``8efc56c`` change only documents and the wording of the
pending list.

The run records are Release 2.0 (runs/release_2_0.rst), The 130 MHz work
(runs/speed_130.rst) and Reset release stages (runs/reset_stages.rst).

Release 1.2
-----------

Release 1.2 folds both covariance averages with a step of one half and
restarts the averaged cross-covariance of a beam after a block that updated
its noise estimate (specification, Cross-covariance). The reason was release
1.1's first weight update of an echo that the auxiliary beams already
carried, about 2 dB of suppression (design review, DR-11 to DR-15). The mean
suppression of workload block 5 rises from 1.7 dB to 6.4 dB against a target
of 6 dB. The half step costs steady echoes depth. 42 model figures fall by
more than 1 dB, 36 of them in ``echo_range``, whose lowest goes from 12.8 to
12.6 dB against its bound of 10 dB (run record Release 1.2 model figures).

The change is laid into release 1.1's routed layouts at both levels as an
ECO from a patched copy of the project, so that the signed-off placement,
clock tree, pins and outline stay as they are. In the partition it adds
1,152 cells and removes 1,037, with 16 new flops (``pending[7:0]`` and
``restart[7:0]``). At the top it adds 693 cells and removes 570, with 2 new
flops (``real_diff[1]`` and ``imag_diff[1]``). No cell is resized or moved,
and each level gains two clock leaf buffers (run record Release 1.2 layout
ECO).

The release commit is ``04c1fbe``. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of it, then ``make handoff``, took 39 minutes. The run
rebuilt release 1.1's levels from the locked sources, byte for byte, made
the ECO, and gave SIGNOFF PASS for both ECO'd levels under the release bars.
``signoff lock`` passed in the checkout.

====================  ==============  =======  ==========  ==========  ===========
Configuration         Verdict         Checks   Setup (ns)  Hold (ns)   Power
====================  ==============  =======  ==========  ==========  ===========
``slc_part-eco``      SIGNOFF PASS    30       +0.472      +0.044      22.62 mW
``slc_top-eco``       SIGNOFF PASS    31       +0.239      +0.014      108.39 mW
====================  ==============  =======  ==========  ==========  ===========

The ECO'd partition places 30,865 cells and the top 31,822, and the top's
own power is 17.92 mW. Every project check passed, among them the
equivalence of each ECO'd netlist with the patched RTL (1,135 points in the
partition, 1,827 at the top), and flat timing gave +0.236 ns setup and
+0.014 ns hold. The hand-off read back every view of both ECO'd levels, with
a slow setup of +0.300 ns in the partition, against +0.363 ns in release 1.1,
and +0.116 ns at the top. The partition's 22.62 mW lies above release 1.0's
22.50 mW, a bar that is not among the targets of release 1.2. ``make
signoff-frozen SIGNOFF_FLAGS=--release`` then signed off release 1.1's
``slc_part`` and ``slc_top`` on the rebuilt levels in 26 minutes, SIGNOFF
PASS with 30 and 31 checks.

A first clean run at ``1c34cbb`` stopped after 6 minutes, before the
sign-off, because ``make signoff`` built the frozen top on the partition's
stand-in. ``04c1fbe`` builds the partition in a make of its own first.

The run records are Release 1.2 (runs/release_1_2.rst), Release 1.2 layout
ECO (runs/release_1_2_eco.rst), Release 1.2 change on the model and the
testbench (runs/eco_bench.rst) and Release 1.2 model figures
(runs/eco_model_figures.rst).

Release 1.1
-----------

Release 1.1 recovers the area and power that the layout's repairs spent
beyond what sign-off needs. The RTL, the testbench and the outlines are
release 1.0's. The placement keeps none of its repair buffers, setup is
repaired in each mode only where it misses its margin, hold is repaired after
detailed routing on an extraction made as sign-off makes its own, the
blanket antenna diodes at the top are gone, and the partition gives setup
slack beyond its margin back for power (run record Release 1.1, section
Where the layout spent cells, and what changed). The top's IR check feeds
each TopMetal2 strap at its two ends only (run record Top IR drop with the
straps fed at their ends), and the hand-off's mode constraints read without
the sign-off command's helper (run record Hand-off mode constraints).

The release commit is ``f788a09``. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of it, then ``make handoff``, took 35 minutes, and both
levels gave SIGNOFF PASS under the release bars. A second clean run at
``bf43157``, which adds only documents and the wording of the pending rows,
gave the same verdicts, placed cells, slack and power in 36 minutes.

====================  ==============  =======  ==========  ==========  ===========
Configuration         Verdict         Checks   Setup (ns)  Hold (ns)   Power
====================  ==============  =======  ==========  ==========  ===========
``slc_part``          SIGNOFF PASS    30       +0.527      +0.044      22.42 mW
``slc_top``           SIGNOFF PASS    31       +0.238      +0.014      107.60 mW
====================  ==============  =======  ==========  ==========  ===========

Every project check passed, and flat timing gave +0.236 ns setup and
+0.014 ns hold. The hand-off wrote 39 files and read every view back, with a
slow setup of +0.363 ns in the partition and +0.116 ns at the top. Three of
the release's targets were missed and stand in signoff/pending:

=========================================  ==========  ==========  ========
Target of release 1.1                      1.0         1.1         State
=========================================  ==========  ==========  ========
``slc_part`` placed cells, 29,000 at most  30,961      30,750      pending
``slc_top`` placed cells, 31,000 at most   36,933      31,699      pending
``slc_part`` power, lower                  22.50 mW    22.42 mW    met
``slc_top`` own power, lower               17.69 mW    17.90 mW    pending
=========================================  ==========  ==========  ========

The run records are Release 1.1 (runs/release_1_1.rst), Hold margin
(runs/hold_margin.rst), Top IR drop with the straps fed at their ends
(runs/top_ir_feed.rst) and Hand-off mode constraints
(runs/handoff_constraints.rst).

Release 1.0
-----------

Release 1.0 is the first release. It builds the partition and the top to GDS
from the RTL frozen at commit ``c557963`` (Runs, section RTL freeze) and
signs off each level under the release bars. The partition's die area is
1,567,649 um2 and the top's bounding box 10,930,639 um2, within the locked
outlines of 1,568,000 and 10,931,000 um2. The partition is 1.70 by 0.92 mm
and the L 5.23 by 2.09 mm (physical plan). Each beam runs at 1,797 ksps
against a goal of 1,794 ksps.

The release commit is ``14865ac``. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of it, then ``make handoff``, took 40 minutes, and both
levels gave SIGNOFF PASS.

====================  ==============  =======  ==========  ==========  ===========
Configuration         Verdict         Checks   Setup (ns)  Hold (ns)   Power
====================  ==============  =======  ==========  ==========  ===========
``slc_part``          SIGNOFF PASS    30       +0.910      +0.081      22.5 mW
``slc_top``           SIGNOFF PASS    31       +0.388      +0.080      107.7 mW
====================  ==============  =======  ==========  ==========  ===========

The partition places 30,961 cells and the top 36,933. The partition's
coverage is 98.3% of lines and 92.6% of branches, and the top's 98.4% and
94.9%. The mutant check caught 30 of 30 mutants and 18 of 20 control mutants
in the partition, and 30 of 30 and 20 of 20 at the top. Every project check
passed, and flat timing gave +0.413 ns setup and +0.080 ns hold. The
hand-off wrote 41 files and read every view back, with a slow setup of
+0.227 ns at the top on its own corner extraction.

The run records are Release 1.0 (runs/release_1_0.rst) and Cell breakdown of
release 1.0 (runs/cell_breakdown.rst).

Rebuilding a release
--------------------

You rebuild a release from its own commit. Check out the commit, make
``build`` a link to an empty folder and run that commit's

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff

Release 2.2's release run then also ran ``make signoff-frozen
SIGNOFF_FLAGS=--release``, and release 1.2's did the same. The two targets do
the following at each release's commit:

=======  ===========  ====================================================  ====================
Release  Commit       What the two targets do at that commit                Run record
=======  ===========  ====================================================  ====================
2.2      ``1e49b41``  Rebuild release 2.1's levels from the locked sources  runs/release_2_2.rst
                      and check their sums, lay release 2.2's bypass into
                      the partition's Metal1 to Metal3 from a patched copy
                      of the project, sign off ``slc_part_130_eco``,
                      ``slc_part_eco``, ``slc_top_130_eco`` and
                      ``slc_top_eco`` under the release bars, run the
                      project's checks on the ECO'd levels at both grades,
                      and hand off the ECO'd levels. ``make
                      signoff-frozen`` signs off release 2.1's four
                      configurations on the rebuilt levels.
2.1      ``a944830``  The same as at ``929f67e``, with the spare cells      runs/release_2_1.rst
                      laid into both levels and the spare report among the
                      project's checks
2.0      ``929f67e``  Build both levels to GDS at 130 MHz, sign off         runs/release_2_0.rst
                      ``slc_part_130``, ``slc_part``, ``slc_top_130`` and
                      ``slc_top`` under the release bars, run the
                      project's checks at 130 MHz and flat timing at
                      115 MHz, and hand off both levels at both grades.
                      The release run was of ``8efc56c``, whose build
                      inputs ``929f67e`` keeps.
1.2      ``04c1fbe``  Rebuild release 1.1's levels, lay release 1.2's       runs/release_1_2.rst
                      change into them as an ECO from a patched copy of
                      the project, sign off ``slc_part-eco`` and
                      ``slc_top-eco`` under the release bars, run the
                      project's checks on the ECO'd levels, and hand off
                      the ECO'd levels
1.1      ``f788a09``  Build both levels to GDS, sign off ``slc_part`` and   runs/release_1_1.rst
                      ``slc_top`` under the release bars, run the
                      project's checks, and hand off both levels
1.0      ``14865ac``  The same as at ``f788a09``, on release 1.0's sources  runs/release_1_0.rst
=======  ===========  ====================================================  ====================

The lock has moved on since each of these commits, so the lock check fails
in such a rebuild, and a sign-off run whose lock check fails gives SIGNOFF
FAIL (section The lock).

The lock
--------

Every sign-off run compares the project's locked files with the locked
copies kept beside the checkout, and ``signoff lock`` makes the same check
alone. The current lock holds the model, its tests, the case generator and
the ``config`` case as release 2.2's patches write them, with the
constraints, the design descriptions, the other cases, the grade's trunk
scripts, the limits and the testbench. ``signoff lock`` passes on it at
``d077e52``, on 69 files. The lock check of release 2.2 and of every earlier
commit fails against it. At ``1e49b41`` it fails on 7 of the 69 files, among
them the model, its tests and the case generator, which carry release 2.1's
function there.

Release 2.2 was signed off under the lock before it. That lock held release
2.0's files (the 130 MHz limits and the cases of the merged model), the
testbench's main file and guide as of ``929f67e``, and the sums of release
2.1's sources, which are rtl/, constraints/, flow/, model/, the synthesis
scripts and make includes of the flow, designs/ and tests/cases/. Its check
passed at ``a944830`` and at every later commit of release 2.2, on 169
files. It failed on ``929f67e`` on 16 of them, the flow files and the two
make includes that release 2.1 changed for its spare cells, on ``8efc56c``
on those and ``tb/README.rst``, and on each commit of releases 1.0 to 1.2 on
more. Since it held release 2.1's sources, release 2.2's change lived in
eco/ as patches.

============================  ======================  ==================================
Commit                        Current lock, 69 files  Release 2.2's lock, 169 files
============================  ======================  ==================================
``d077e52``                   passes                  not run
``1e49b41`` (release 2.2)     fails on 7 files        passes
``a944830`` (release 2.1)     fails                   passes
``8efc56c`` (release 2.0)     fails                   fails on those 16 and
                                                      tb/README.rst
``929f67e`` (release 2.0)     fails                   fails on 16 files
releases 1.0 to 1.2           fails                   fails on more files
============================  ======================  ==================================
