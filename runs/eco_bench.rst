Release 1.2 change on the model and the testbench
=================================================

The release 1.2 change folds both covariance averages with a step of one half
and restarts the average of ``r`` of a beam after a block that updated its
noise estimate. It was applied to a copy of the project with ``make eco``
(see Release 1.2 change), which ran the patched model, wrote the cases with it
and ran every testbench run on the patched RTL and on the frozen one. The
figures of the model before and after are in the run record Release 1.2 model
figures.

Model
-----

The patched model passes its 19 tests, among them the three restart rules
worked by hand (an unflagged block then a flagged one restarts, a flagged
then a flagged one blends, an incomplete then a flagged one blends), a
disabled then a flagged block, which blends, and the reset of both bits. The
eight cases pass their own checks. Every target of the change is met, and
``echo_range`` keeps its lowest figure at 12.6 dB against its 10 dB bound.

The NumPy recomputation of a random block failed at first with the half step.
It built the lower triangle of ``R`` from its own sums, whose floors round the
other way, and matched the weights of release 1.1 by chance. It now takes the
conjugate of the upper triangle, as the model and the core do.

The schedule check passes at both lane counts:

.. code-block:: text

   LANES = 6
     pending write before restart copy  offset 7 to 8  fold 25 to 31, copy at 31  pass
   LANES = 8
     pending write before restart copy  offset 7 to 8  fold 21 to 27, copy at 27  pass
   52 passed, 0 failed

With the pending write moved to offset 31 it fails at both, as it must.

Testbench
---------

The patched RTL passes all 13 runs with the patched cases. The frozen RTL
fails all nine runs that play a case, each at its first flagged block, and
passes the four generated runs, whose output the change does not touch.

================  ===========  ==========  =====================================
Run               Patched RTL  Frozen RTL  First error on the frozen RTL
================  ===========  ==========  =====================================
``workload``      PASS         FAIL        output frame 32, beam 3
``leak90``        PASS         FAIL        output frame 32, beam 5
``echo_range``    PASS         FAIL        output frame 32, beam 2
``first_block``   PASS         FAIL        output frame 32, beam 9
``config``        PASS         FAIL        output frame 32, beam 5
``lookalike``     PASS         FAIL        output frame 32, beam 22
``gap_middle``    PASS         FAIL        output frame 32, beam 3
``out_hold``      PASS         FAIL        output frame 32, beam 3
``slow_input``    PASS         PASS
``stop_input``    PASS         FAIL        output frame 32, beam 11
``reset_core``    PASS         PASS
``reset_link``    PASS         PASS
``reset_both``    PASS         PASS
================  ===========  ==========  =====================================

The workload run gives 1,797.0 ksps per beam, 6 lanes and a latency of 5,656
cycles on both RTLs. The bench's own estimate of the lowest suppression in
``echo_range`` rises from 11.93 dB to 15.67 dB, and in ``leak90`` it goes from
48.79 dB to 48.74 dB. The runs take about 30 s in all on either RTL.

Restart rules in the bench
--------------------------

Each rule is shown by a beam of a case, and a mutant of the patched RTL that
breaks the rule fails that case's run at the beam and block that the model
names. The model's restart faults change the same beams and blocks, except
that its ``disabled`` fault also changes block 1 of ``config`` (see below).

====================================  ============================  ==========  =========================
Rule                                  Case, block, beam             Mutant      First failing beat
====================================  ============================  ==========  =========================
Unflagged, then flagged: restart      ``config`` 2, 13              never       frame 64, beam 13
                                                                    one bit     frame 64, beam 13
Unflagged, then flagged: restart      ``workload`` 2, 28            never       frame 64, beam 28
Flagged, then flagged: blend          ``config`` 4, 5               flagged     frame 128, beam 5
Incomplete, then flagged: blend       ``gap_middle`` 4, 22          incomplete  frame 128, beam 22
Disabled, then flagged: blend         ``config`` 3, 21              disabled    frame 96, beam 21
====================================  ============================  ==========  =========================

``gap_middle`` gained a weak echo on beam 22 in block 4 for this. Beam 22 is
enabled and quiet in complete block 1 and in the incomplete blocks 2 and 3,
so only the completeness rule keeps it from restarting in block 4.

Enables changed at a block boundary run in ``config`` (beam 21 from block 3,
with its mutant caught), ``gap_middle`` (beams 5 and 8 from block 4) and
``workload`` (every beam from block 1). Every case run starts from the
bench's reset, and its block 0 runs with every beam disabled, so block 1 is
the first enabled block after a core reset and blends (``first_block`` beams
14, 27 and 28). ``reset_core`` pulses ``core_rst_n`` alone in each of the 8
slots with output flowing and passes on the patched RTL.

Block 0 after the first reset
-----------------------------

In the simulator, the bench's first reset does not bring the active
configuration of ``slc_config`` to its reset values, which it takes only at
the first core reset in mid-run. A probe in a scratch copy read ``T`` 0 and
``N0`` 0 at block 0's configuration load in ``config`` and ``reset_core``, and
``T`` 4096 and ``N0`` 16384 after the first core reset of ``reset_core``. The
enables are 0 either way, so no output shows it. Every beam of block 0 is then
above the threshold, so the ``disabled`` mutant sets no pending bit there,
while the model's ``disabled`` fault, which uses the reset values, restarts
beam 5 in block 1. The same holds for release 1.1, and the RTL was left alone.

Unchecked
---------

* In ``reset_core`` every beam stays disabled, so the pending and restart
  bits stay clear. No bench run resets the core while a bit is set, because
  the locked testbench plays a case only from its first reset. The model's
  own test covers the reset of both bits.
* The bench runs at 6 lanes only. At 8 lanes the order of the pending write
  and the restart copy is checked by the schedule check alone.
* The sign-off command's bench, coverage and mutant checks, synthesis and
  equivalence were not run on the copy.
