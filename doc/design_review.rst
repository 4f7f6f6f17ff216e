Strawberry-SLC design review
============================

The plan was reviewed before any design work began, by reviewers who had no
part in it. They worked concrete cases through it and recomputed its budgets,
and a second review of the plan added six more cases (R2-1 to R2-6). Every
finding below held for the plan. You will find its fix in the specification
(doc/specification.rst), or for the floorplan in the physical plan
(doc/physical.rst). Section names in the Fix column refer to the
specification unless the physical plan is named, and the last column names the
test or run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Beam 5 receives an echo as x = 0.1j e and auxiliary beam 32 as e. With
       r formed as the sum of x a*, the weight converges to 0.1j and the
       canceller leaves 0.2j e, 6 dB more echo than it received.
     - high
     - r is the sum of a x*, with the main sample conjugated, so the weights
       converge to R^-1 r for y = x - w^H a (Cross-covariance).
     - ``test=leak90``
   * - DR-2
     - With a fixed step set for echo power P0, an echo at 4 P0 triples the
       weight error at each step and ends 38 dB above the echo after four
       steps. An echo at P0/8 is suppressed by only 4.6 dB.
     - high
     - The step is 2^-(mu + e), where e is the leading-one position of trace
       R, sent by the top with R. The largest eigenvalue of R never exceeds
       its trace, so every echo power is stable (Weight engine).
     - ``test=echo_range``
   * - DR-3
     - After reset the noise estimate N has no value. Read as zero, it flags
       every enabled beam in block 0, and because flagged blocks never update
       N, every later block is excised.
     - medium
     - N starts from the configured N0 (``0x4000`` after reset) and is
       updated only from complete, unflagged blocks of enabled beams
       (Detector).
     - ``test=first_block``
   * - DR-4
     - At 4 lanes a frame is 192 cycles, so K = 12 frames wait 2,304 cycles
       (over 2,048) and a weight step takes 48 cycles (over 40). At 8 lanes the
       fold of r needed 16 accesses in a 12-cycle slot.
     - medium
     - LANES is 6 or 8, two lanes serve the weight engine and the detector,
       and K is 12 at 6 lanes and 16 at 8. The fold moves into the beam's last slot of the
       block (12 accesses), and frame 0 writes without reading (Schedule,
       Memories).
     - ``model/schedule.py`` at both lane counts, and the first synthesis
       count, which sets LANES
   * - DR-5
     - A beat reaches the output FIFO about 22 cycles after its slot starts.
       With ``out_ready`` low and room counted from stored beats only, three
       slots start and the last four beats land in a full 8-beat FIFO.
     - high
     - Output credits count the beats in flight, a slot starts only with four
       credits, D is at most 32 cycles, and the FIFO holds
       4 x (ceil(32 / SLOT) + 1) beats, 12 at 6 lanes and 16 at 8 (Output
       credits).
     - ``test=out_hold``
   * - DR-6
     - With slots that wait for input, an input 8% slow stretches 44 frames to
       6,179 cycles, beyond 4,096 + 2,048, and a stopped input holds 44 frames
       inside without bound.
     - high
     - A free-running slot timer. A frame that is not committed whole when
       slot 0 starts runs as a gap frame, whose zero beats leave at their
       fixed time with ``out_gap`` set. Only an output hold adds latency, and
       equally for every beam (Slot timer, Latency).
     - ``test=slow_input``, ``test=stop_input``
   * - DR-7
     - A link reset in slot 3 holds the FIFO read pointer while the scheduler
       goes on popping stale words as beams 12 to 15. After a core reset
       alone, 1,408 beats from never-written SRAM entries leave as valid data.
     - high
     - The link reset reaches the read side through its synchronizer and
       drops the lock, the frame in progress and an incomplete packet, while
       the timer, configuration and estimates are kept. After a core reset
       ``out_valid`` stays low until the first frame after it reaches the
       output. Each reset lasts at least 8 cycles of the slower clock
       (Resets).
     - ``test=reset_core``, ``test=reset_link``, ``test=reset_both``
   * - DR-8
     - The registered reset copies are scan flip-flops. In shift they load
       chain data, and the register that drives the partitions' reset clears
       all four partitions' chains in mid-shift.
     - high
     - In ``test_mode`` each level takes every reset from its pin through a
       multiplexer after its last reset register. The minimum reset length
       counts the two ``core_clk`` edges to the partitions (Resets).
     - The scan shift simulation through every chain, with a pattern that
       shows a cleared chain
   * - DR-9
     - A south edge of 1,100 um holds one 64x64 (784 um) but not a 64x64 and
       a 512x32 (1,201 um), so the 1.1 by 1.1 mm partition needed rotated
       SRAMs with their Metal4 straps parallel to Metal5. It was also 49.6%
       utilized, not 54%.
     - high
     - A partition of about 1.70 by 0.67 mm, with both 64x64 macros end to
       end on the south edge, pins north, and both 512x32 macros upright in
       the north corners, the pin field between them. The L becomes about 5.2 by 1.6 mm
       (physical plan, Partition and Top level).
     - The partition floorplan run, the floorplan check in CI
       (``scripts/check_floorplan.tcl``) and the first placement picture
   * - DR-10
     - Beside ``u_part0`` and ``u_part3`` only Metal3 and Metal5 run east to
       west, 476 tracks in a spine 100 um high, against about 400 wires
       before the trunk and the grid.
     - medium
     - A spine 200 um high. Recounted with every partition input bus driven
       per partition, the stretch carries 664 wires on the 845 tracks left
       after the trunk and the grid (79%, not the 42% first estimated). If it
       overflows, the broadcast buses of ``u_part0`` and ``u_part3`` share one
       copy (physical plan, Spine).
     - The top's global-route congestion map, not yet run
   * - R2-1
     - The weight banks alternated by block with one valid bit per bank. Beam
       5 is flagged in block 0, only beam 2 in block 1, and beam 5 again in
       block 2, which starts from bank 1, where its entries hold power-up
       contents marked valid.
     - high
     - Each beam has its own bank pointer and valid bit. A step sequence reads
       the bank that the pointer names and writes the other, and the pointer
       flips when the fourth step is written. The canceller captures the
       flags and pointers of its block and holds them to its end (Weight
       engine, Canceller).
     - ``test=config``, bit-exact: beam 5 is flagged in block 1, not in
       block 2 while beam 13 of its partition is, and again in block 3
   * - R2-2
     - At 6 lanes the link FIFO covers 64 core cycles. A beamformer pause of 70
       link cycles inside a frame turned slots 6 and 7 into gaps, and the
       decoder discarded their eight beats when they were accepted later.
     - high
     - The decoder commits each frame to a 48-entry frame FIFO when its last
       beat is written, and the scheduler takes a committed frame whole or
       runs the whole frame as a gap. Beats that arrive late are kept for the
       next frame (Frame FIFO, Slot timer).
     - ``test=stop_input``: a pause of 70 link cycles inside a frame, after
       which every accepted sample leaves, and a resume that moves one frame
       by exactly one timer frame
   * - R2-3
     - A packet received in block n disables beam 3 and changes mu. The
       detector decisions and weight steps of block n run after the boundary
       and used the new settings, so beam 3's echo in block n was not
       cancelled.
     - medium
     - The detector and the weight engine use the configuration of the block
       whose samples they process, even while their work runs into the next
       block (Configuration).
     - ``test=config``, bit-exact: the packet that takes effect at block 2
       changes mu, while block 1's weight steps run into block 2
   * - R2-4
     - A gap in the first frame of a block wrote nothing to the current
       cross-covariance, so frame 1 added to the previous block's sum and r
       held nearly two blocks of products.
     - medium
     - The samples of a gap frame are zero in every unit and enter the
       covariance sums like any other, so frame 0 still restarts each sum and
       frame 31 still folds it. A block with a gap frame is incomplete and
       flags no beam (Slot timer, Cross-covariance).
     - ``test=stop_input``, bit-exact on the ``gap_frame`` case. The input
       is held so that timer frames 64 and 95, the first and last frame of
       block 2, run as gaps while beams 6, 11 and 24 are enabled and carry
       strong echoes in blocks 1 to 3. Block 2 must flag nothing, and the
       weights and output of block 3 depend on the restart of r and R in
       frame 64, the fold in frame 95 and the noise estimates that block 2
       must leave alone. ``test=gap_middle``, bit-exact on the
       ``gap_middle`` case, holds the input so that frames 1 and 30 of block
       2 and frames 15 and 16 of block 3 run as gaps while beams 3, 14 and 25
       carry strong echoes. Neither block may flag a beam or update a noise
       estimate, and block 4's weights and output depend on their sums.
       ``test=slow_input`` enables every beam with ``T`` 0 on an input slower
       than the timer and judges blocks 1 to 5 at both grades, so gaps fall
       inside every judged block and no beam may be flagged. At least one
       judged block must end on a taken frame and one must have both its
       first and last frame taken, so a core that judged a block by those
       frames alone fails the run (planted fault ``edge_gaps``)
   * - R2-5
     - A configuration packet that straddled a block boundary was copied with
       only part of its beats received, so the next block ran on a mixture of
       old and new settings. A pause inside a short packet did the same.
     - medium
     - Packets have a fixed payload of two beats and are applied only when
       the last beat has arrived, at the first boundary at which the next
       frame taken follows the packet. A later complete packet replaces an
       earlier one that would take effect at the same boundary, and a link
       reset drops an incomplete packet (Configuration, Frame lock).
     - ``test=config``, bit-exact, with packets directly before and after
       the first frame of a block and two packets before one boundary.
       ``test=stop_input`` (``gap_frame``) holds the input after the first
       payload beat of a packet until the next block has started, and the
       packet must take effect whole one block later. ``test=reset_link``
       cuts a packet that enables every beam with a minimum-length link
       reset after its first payload beat, offers its last beat after the
       reset, and then requires a whole block to leave unchanged.
       ``test=gap_middle`` holds the input right after a packet's header for
       322 link cycles inside block 3, which makes frames 15 and 16 gaps, and
       the packet must take effect whole at block 4, bit-exact. A pause
       right after the header across a block boundary is not tested. If the
       packet stands before the block's first frame, that frame runs as a
       gap and the block's configuration is unused, as in ``gap_frame``. If
       it stands after it, the packet waits for the next boundary whether it
       is complete or not
   * - R2-6
     - Every header value is also a legal sample beat. After a reset in
       mid-frame the decoder could lock on sample data, about once in 1,800
       resets, and write samples into the configuration or number the beams
       wrongly.
     - high
     - A frame header holds a marker, a frame number and the inverse of both.
       The decoder locks only on two frame headers with consecutive numbers,
       one frame apart, and discards every beat, packets included, until then
       (Stream format, Frame lock).
     - ``test=lookalike``, and the three reset runs

Release 1.2 change
------------------

The change of the covariance averages that release 1.2 made (Cross-covariance,
Auxiliary covariance, Detector) was reviewed before it was made, by working
cases through it and by running copies of the reference model. Five findings
held. The change is now part of the sources, and the last column names the
make target that covers each finding today, or the release 1.2 run record
where the check concerned only the way release 1.2 was built (run records
Release 1.2, Release 1.2 change on the model and the testbench, and Release
1.2 model figures). DR-22 to DR-25 are findings of release 2.2's canceller
bypass, which the sources carry since release 2.3. Where a check ran only on
release 2.2's ECO, the last column names release 2.2's run record.

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - In frame 31 the detector decides a beam at offsets 7 to 8 of its slot,
       and the fold of the same beam writes at offsets 25 to 31 (6 lanes) or
       21 to 27 (8 lanes). One restart bit per beam, rewritten by the
       detector, is read by the fold of its own block, so the first flagged
       block blends (workload block 5 mean 3.0 dB instead of 6.4).
     - high
     - Two bits per local beam, 16 flip-flops a partition: ``pending``
       written at the decision, ``restart`` read by the fold, and ``pending``
       copied into ``restart`` at the beam's last fold entry. ``core_rst_n``
       clears both (Cross-covariance).
     - ``make model``: the model's tests with the three rules worked by hand
       (unflagged then flagged restarts, flagged then flagged blends,
       incomplete then flagged blends), and the schedule check at 6 and 8
       lanes, which must fail with the write moved to offset 31. ``make sim``:
       ``test=config`` bit-exact at 6 lanes (block 2 beam 13 restarts, block
       4 beam 5 blends), ``test=gap_middle`` (block 4 beam 22 blends after an
       incomplete block). ``make restart-mutants``: the mutant with one bit
       per beam fails ``test=config`` and ``test=workload``. All three in CI
   * - DR-12
     - The testbench reads ``tests/cases/`` from its root, so from the
       checkout the patched RTL meets the frozen cases and fails every one.
     - medium
     - In release 1.2 the ECO's benches and sign-off ran from the patched
       copy as their root. ``make eco-check`` compared the copy's limits and
       testbench with the checkout's, and the checkout's lock check covered
       the checkout.
     - Release 1.2 only: run records Release 1.2 and Release 1.2 change on
       the model and the testbench. Release 2.2 ran its change from a
       patched copy in the same way, and that copy retired with its checks
       in release 2.3. The RTL and the cases now stand in one checkout,
       which ``make sim`` and ``make bench-check`` (with its lock check) run
       in CI
   * - DR-13
     - The model's tests held the quarter step and its hand-worked averages,
       so with the change two of them failed and no cases were written.
     - medium
     - The change covers the model's tests, with the half step, new hand
       values and the three restart rules of DR-11.
     - ``make model`` in CI, 19 tests
   * - DR-14
     - The half step costs steady echoes depth: workload block 3 beam 3
       falls from 22.6 to 18.1 dB, and 36 of ``echo_range``'s figures fall by
       more than 1 dB, none below the case's 10 dB.
     - medium
     - The trade is stated (Cross-covariance), and every case's figures
       before and after stand in the run record, each fall of more than 1 dB
       with its cause.
     - Release 1.2 only: runs/eco_model_figures.rst, generated at commit
       ``04c1fbe``. ``make model`` holds ``echo_range`` to its 10 dB bound
   * - DR-15
     - The scan shift simulation and the floorplan check take each chain's
       length from the table of the frozen placement, so a chain with new
       flip-flops comes out longer and both checks fail at both levels.
     - medium
     - In release 1.2 the ECO wrote its own chain table, and its scan and
       floorplan checks read it. The flow's placement now writes the table
       with the new flip-flops in their chains.
     - ``make own-checks`` (``scan-shift-part``, ``scan-shift-top`` and
       ``part-check-final``), which ``make signoff`` runs, and
       ``make part-check`` in CI, all on the chain tables of the flow's own
       placement
   * - DR-16
     - The testbench fixes the latency tighter than the plan allowed: it
       expects each sample 44 frames after its slot and the first beat 1 to
       35 cycles after the exit slot starts, so a sample path longer by more
       than 8 cycles passes D = 32 and the 12-beat output FIFO can lose
       beats.
     - high
     - K stays 12 and D at most 32. No change of release 2.0 adds a stage to
       the sample path, so the offset stays 24 and the latency 5,656 cycles.
     - Every testbench run at both grades (latency and ``out_hold``), and
       the schedule check in ``make model``
   * - DR-17
     - Region reset stages that assert synchronously would fail the reset
       runs, and independent local synchronizers release regions on
       different edges.
     - high
     - One synchronizer stays. Each top unit, each spine bank and the
       partitions' path has a stage cleared with the synchronized reset and
       released one edge after it, followed by a test-mode multiplexer
       (specification, Release stages). The minimum reset length is
       unchanged.
     - ``reset_core``, ``reset_link`` and ``reset_both`` at both grades,
       ``make reset-stages`` with ``make reset-stages-demo`` (four planted
       faults), ``make xcheck-rtl``, and the scan shift simulation on the
       final layouts
   * - DR-18
     - The 130 MHz configurations would run the bench at 115 MHz, because
       the sign-off command takes the bench's period from the design
       description, and the power check would fail on the period.
     - high
     - ``designs/slc_part_130.json`` and ``slc_top_130.json`` differ from
       the 115 MHz descriptions only in ``core_clk``. Each grade has its own
       mode constraints, and ``slc_top_130`` names ``slc_part_130``'s report.
     - The bench, power and levels checks of ``slc_part_130`` and
       ``slc_top_130``, and ``make grade-check`` with ``make
       grade-check-demo`` (five planted differences) in CI
   * - DR-19
     - The weight step takes 39 of its 40 cycles, so a third multiplier
       stage or a split accumulate would pass 40.
     - medium
     - The weight step's loop is unchanged in release 2.0. The partition
       met 130 MHz without a new stage on it.
     - The schedule check at 6 and 8 lanes in ``make model``, and the
       ``workload`` run, whose block 5 flags eight beams in every partition
   * - DR-20
     - In shift mode ``core_rst_n`` was timed through the test multiplexers
       against one core period, release 1.1's worst shift path.
     - medium
     - The shift mode holds both resets inactive by case analysis, as the
       tester does, and the FIFO crossings are bounded at the grade's period
       in both modes. The layout's shift-mode repairs hold the resets the
       same way.
     - The constrained, exceptions and slack checks of all four
       configurations in shift mode, and the scan shift simulation
   * - DR-21
     - A late fix adds a term to a compare in the partition and needs an
       XNOR2. Were the nearest spare XNOR2 600 um away, across an SRAM's
       halo, the detour to it and back would cost about 1.1 ns at the slow
       corner with the grade's derates, more than the path has at 130 MHz,
       and the fix could not be made in metal alone.
     - medium
     - Every cluster holds every kind, and every tile of the spare grid that
       holds a functional cell gets a cluster, no tile more than 300 um from
       its middle to a corner. No functional cell is then more than 320 um
       from a spare of any kind, where the detour costs 0.57 ns (physical
       plan, Spare cells).
     - ``make spare-report`` on both final layouts, which fails a distance
       figure of any kind over 320 um (1,250 um in the top's keep-outs), its
       placement part in CI, and ``make spare-report-demo``, in which a
       removed cluster leaves a cell 512.6 um from its nearest spares and
       fails
   * - DR-22
     - A beam that has not been updated since a core reset has bank pointer 0
       and valid bit 0, and its bank 0 has never been written. If it were
       flagged in a block whose weights are held, the canceller would read
       that bank and subtract whatever the SRAM powered up with. The model
       and the RTL bench start their memories at zero, so only a gate-level
       run from a random start would show it.
     - high
     - ``mu`` 15 bypasses the canceller instead of holding the weights. A
       bypassed block leaves unchanged with every excision flag low, and no
       step is taken, so no output reads an unwritten bank (Configuration,
       Canceller).
     - The ``config`` case, in which beam 9 is flagged for the first time in
       the bypassed block 5 and updated from zero in block 6: on the RTL in
       ``make sim`` and in the sign-off command's bench (``make bench-check``
       in CI), and in the gate-level runs of every sign-off configuration,
       on the synthesized and the final netlist from random starts. In
       release 2.2 the same case ran on the patched RTL, and in the ECO
       configurations' sign-off on the patched synthesis and the ECO'd
       netlist (run records Release 2.2 change on the testbench and Release
       2.2)
   * - DR-23
     - The averages fold every block with a half step, bypassed ones too.
       After a bypassed block ``H`` the first update reads avg(H-1)/4 +
       sum(H)/4 + sum(H+1)/2, so a test signal in ``H`` reaches the first
       weights after the bypass at a quarter of its weight.
     - medium
     - Stated as designed: the detector and both averages keep running
       through a bypass. The specification gives the weights (Weight
       engine), and the integration guide the number of clean blocks to
       keep in bypass after a test signal (Canceller bypass).
     - The ``config`` case's first update after the bypass, compared bit for
       bit with the model in ``make sim`` and in the sign-off command's
       bench, and the model's hand-worked test of that update in ``make
       model``, with the bypassed block at 1/4 and the blocks before it at
       1/8. Release 2.2 also fitted the weights of the blocks in the
       ``config`` case's update with a script of its patched copy, which
       found the same (run record Release 2.2 metal-only ECO, section Model
       figures)
   * - DR-24
     - The changed nets include existing ones that run on Metal4 and Metal5
       (``u_weight_engine.mu_copy``, the engine's start). Destroying such a
       net's wire to route it again removes its upper segments, which cannot
       be put back within Metal1 to Metal3, and more than five masks change.
     - medium
     - An existing net that gains or loses a load keeps its wiring. The ECO
       cuts a lost load's branch back to its first junction, never above
       Metal3, taps a gained load from the net's nearest Metal2 or Metal3
       wire, and routes only the new branches on Metal1 to Metal3 with every
       other net held (physical plan, Metal-only ECO).
     - Release 2.2's ECO sign-off: the frozen tables of its configurations
       ``slc_part_eco`` and ``slc_part_130_eco``, which held the base layers
       and every layer from Via3 up, and its DEF comparison, which listed the
       wiring added and removed by layer and failed on a change outside
       Metal1 to Metal3 (run record Release 2.2 metal-only ECO). The base
       holds no ECO since release 2.3. For a later fix, ``make
       def-compare`` remains, and ``make def-compare-demo`` shows it failing
       on a planted Metal4 jog
   * - DR-25
     - ``todo`` loads all eight flags at the engine's start, so gating the
       flags takes eight cells. RTL that empties ``todo`` under a bypassed
       start, or lets the fetch branch take it, differs from one gate on the
       start in the states where ``todo`` is not empty, and equivalence,
       which compares every state, fails.
     - medium
     - The gate stands on the start's load of ``todo`` alone, and the RTL
       loads ``todo`` on a start that is not bypassed and keeps it otherwise.
       In the partition's netlist the load reads both the start and its
       complement, so the gate is a NOR2 on the start and an inverter on its
       complement.
     - In release 2.2, the equivalence proof of the ECO'd netlist against
       the patched RTL, the same edits on the placed partition in CI, and
       the sign-off command's ``equiv`` and ``rtl`` in the ECO configurations
       (run record Release 2.2 metal-only ECO). Since release 2.3 the
       partition's RTL carries the same logic. The equivalence check proves
       the final partition netlist equal to it in ``make signoff`` (``make
       part-final-equivalence``), and the placed partition in CI (``make
       part-equivalence``). The sign-off command's ``rtl`` check covers the
       final netlist of every configuration

Release 2.3 change
------------------

Release 2.3's attack on release 1.1's own targets at their causes was
reviewed before it was made, against the cell and clock records of releases
1.0 to 2.1 and the released project. Six findings held. The last column names
the run or make target that covers each one (run records Release 2.3, Cell
breakdown tables, Partition clock tree, Tie sharing, Static trees and Power by
unit).

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - Both levels mend only missed hold before routing and repair on the
       extracted routes after it. The global-route estimate reads the
       capture clock about 0.13 ns early, so a clock fix that removes the
       boundary's padding shows more hold cells at global route than before
       and would be turned away (366 at global route and 526 in the end with
       the partitions' pins on the register tree, 245 and 1,059 on a branch
       of their own).
     - high
     - Clock and hold fixes are judged on detailed-routed, extracted builds
       after the hold repair, with hold cells counted by endpoint class and
       direction. Fanout, tie and setup fixes are judged at global route.
     - The hold tables by endpoint of the release 2.3 base build and of the
       release build (``make breakdown-tables``), and ``make clock-boundary``
       on the routed builds of each clock trial
   * - DR-27
     - Balancing the partitions' registers against the top's at the slow
       corner needs their clock pins at 0.74 ns, which their distance rules
       out, and delaying the top's 7,444 registers costs clock cells and
       power. Boundary hold is set at the fast corner, where the balance
       differs, so padding can move to the ``po_`` outputs.
     - medium
     - The partition's own tree is made shorter: a buf_16 pin buffer and
       root, and the input registers' clock gates one level higher. The top
       builds the partitions' clock branch without the data paths. The skew
       is read at both corners in both directions (physical plan, Clock
       across the boundary).
     - ``make clock-boundary``, with both directions at both corners and the
       hold cells by place, in the run records Partition clock tree and
       Release 2.3
   * - DR-28
     - Release 1.1 set a partition power below release 1.0's 22.50 mW at
       115 MHz. The README showed it missed (22.90 mW), but the pending list
       did not carry it.
     - medium
     - The target stands. It is listed in the pending list while it is
       missed and is judged at every release run.
     - The sign-off command's power figure of ``slc_part`` in the release
       run, and the README's targets table
   * - DR-29
     - The tied pins are mostly the reset pins of flops without a reset (the
       kit has no flop without one), not the SRAM wrappers' 630 and 315, and
       the fanout limit of 8 puts the floor of the tie cells at about 706
       and 1,063. Of the rebuffers only 108 and 263 came with 130 MHz.
     - medium
     - The breakdown gives every cause its floor under the fanout limit:
       ties by the pin they hold, trees by driver net and net class,
       rebuffers by path class. A target that is still missed stays pending
       with its floor.
     - The tie, tree and rebuffer tables of ``make breakdown-tables`` at both
       ends, and the run records Tie sharing and Static trees
   * - DR-30
     - Retiring eco/ dropped the only run that resets the core in a bypassed,
       flagged block, while no locked case uses ``mu`` 15 and the bypass
       state has no reset.
     - medium
     - The probe stays as a target of the checkout and runs on the RTL, with
       its unflagged run as the planted failure.
     - ``make bypass-reset`` and ``make bypass-reset-unflagged`` in CI
   * - DR-31
     - The locked testbench's bound checks read the lanes' clock-gate
       enables and ``aux_valid``, and the detector's ``tick``, ``beam``,
       ``frame``, ``gap`` and ``gap_seen``. A power change that keeps every
       port cycle for cycle can still stop the testbench at elaboration.
     - low
     - The power changes keep those instances, names and rules, and add
       gates and holds beside them (run record Power by unit).
     - ``make sim`` and the sign-off command's bench, coverage and mutants
       on the release 2.3 RTL
