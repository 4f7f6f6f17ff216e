Release 2.2 change on the testbench
===================================

Release 2.2 bypasses the canceller in a block whose configuration has mu 15.
The change is kept as ``eco/rtl.patch`` and ``eco/model.patch`` (the latter
as committed at ``cea8bc0`` on the model's branch) and was applied to a copy
of the project with ``make eco`` at commit ``cb356db``, which took 2 min 14 s
and passed every target. Design, testbench, coverage and mutants of both
levels come from ``make eco-bench-check`` at the same commit. The guide
Release 2.2 change describes the copy and its checks.

Copy, model and cases
---------------------

``eco-check`` compared 245 files. The 10 testbench and limits files are the
checkout's, and only the 6 files that the patches name differ.
``eco-check-demo`` passed on the unaltered copy and failed on each of seven
planted changes (a limit raised, a testbench file changed, removed and added,
an unpatched RTL file changed, a patched one put back, and a new RTL file).

The patched model passes its 26 tests and the schedule check (52 passed),
and with the pending write at offset 31 the check fails at both lane counts,
as it must. ``config`` is the only case that changes: its ``count.hex``,
``expect.hex``, ``info.txt`` and ``stream.hex`` differ, and the other seven
folders are the checkout's byte for byte. The cases' guide also differs, in
the ``config`` row and a sentence on its faults, which ``eco-cases-same``
notes but does not judge.

Testbench
---------

The patched RTL passes all 13 runs with the patched cases. ``config`` grows
from 26,384 to 34,576 cycles with its blocks 5 and 6. On the frozen RTL the
patched ``config`` case fails on beat comparisons only, from the first beat
of beam 5 in block 5, the bypassed block:

.. code-block:: text

   bench: test=config              FAIL    2.45 s    27453 cycles  latency_cycles 5656
   error: 228552.422 ns, core cycle 26285: beat 5125 (output frame 160, beam 5): got 1f2bbff7af35cfe5a, expected 0f687ef80f75cee6d
   error: 228691.542 ns, core cycle 26301: beat 5129 (output frame 160, beam 9): got 10c9f093c0c22091d, expected 00cb1093f0c340920
   eco_frozen: PASS, the frozen RTL fails the patched config case on 20 beat comparisons

================  ===========  ========================================
Run               Patched RTL  Frozen RTL, patched case
================  ===========  ========================================
``workload``      PASS         not run, case unchanged
``leak90``        PASS         not run, case unchanged
``echo_range``    PASS         not run, case unchanged
``first_block``   PASS         not run, case unchanged
``config``        PASS         FAIL at output frame 160, beam 5
``lookalike``     PASS         not run, case unchanged
``gap_middle``    PASS         not run, case unchanged
``out_hold``      PASS         not run, case unchanged
``slow_input``    PASS         not run, generated stream
``stop_input``    PASS         not run, case unchanged
``reset_core``    PASS         not run, generated stream
``reset_link``    PASS         not run, generated stream
``reset_both``    PASS         not run, generated stream
================  ===========  ========================================

The workload run gives 1,797.0 ksps per beam, 6 lanes and a latency of 5,656
cycles, as on the frozen RTL. ``leak90`` gives 48.74 dB and ``echo_range``
15.67 dB, also unchanged.

Core reset in bypassed blocks
-----------------------------

The probe holds the active configuration at mu 15, every beam enabled and T
0 in ``reset_core``. Each partition sees 8 flagged blocks start in bypass, and
all 8 core resets land while a flagged, bypassed block leaves the canceller,
32 in all. No weight is stepped or written, and the testbench passes.

On the frozen RTL, which takes mu 15 as a step size, the same run fails as it
must. In every partition the engine steps a beam at 37,158 ns, writes the
weight macro at 38,367 ns and sets ``weight_valid`` and ``banks`` to
``00000001`` at 38,393 ns. The testbench then stops after 20 errors, 19 of them
excised beats, from output frame 0, before the first core reset. With
``+probe_threshold=32767`` on the patched RTL no block is flagged, and the
probe fails with every core reset outside a flagged block while the
testbench passes.

========================  ============  =========================================
Target                    Verdict       What failed
========================  ============  =========================================
``eco-bypass-reset``      PASS          nothing
``...-frozen``            FAIL, needed  probe on the weights, testbench on
                                        excised beats
``...-unflagged``         FAIL, needed  probe: 0 flagged blocks, resets outside
========================  ============  =========================================

Sign-off bench, coverage and mutants
------------------------------------

Both levels pass design, bench, coverage and mutants on the patched RTL and
cases, within the bars, in 8 min 39 s:

============  ======  ========  ===========  ===============  ===========
Level         Lines   Branches  Mutants      Control mutants  Bars
============  ======  ========  ===========  ===============  ===========
``slc_top``   98.4%   95.1%     29 of 30     20 of 20         29 and 20
``slc_part``  98.3%   93.0%     30 of 30     18 of 20         30 and 18
============  ======  ========  ===========  ===============  ===========

The survivors are those of release 2.1: at the top the pin input of a reset
stage's test-mode multiplexer stuck at 1, and in the partition the control
mutants of ``aux_valid`` in pair 4's clock-gate enable and of ``block_start``.
One drawn mutant lies in the new logic, the partition's bypass stuck at 0 as
the condition of ``todo <= flags``, and ``config`` catches it. No mutant was
drawn in ``out_bypass`` or in the bypass term of ``beat_flag``.

Each half of the RTL change
---------------------------

Since the draw missed the canceller's half, each half was removed by hand in
a copy of the patched tree and run with the patched cases and the probe. The
``config`` case and the probe each fail on both:

================================================  ===================================  =================================
Half removed                                      ``config``                           ``reset_core`` with the probe
================================================  ===================================  =================================
``beat_flag <= out_flags[beam]``, no bypass term  FAIL at output frame 160, beam 5     FAIL, excised beats from output
                                                  (block 5)                            frame 0
``todo <= flags`` at every start                  FAIL at output frame 192, beam 5     FAIL, the engine steps a beam
                                                  (block 6)                            in bypass
================================================  ===================================  =================================

CI
--

The targets that ``make ci`` gains took 29 s together from an empty
``build/eco``. A clean run of ``.ci/run`` on a clone of ``f2c71a8`` took
14 min 42 s and passed. ``eco-sim``, ``eco-frozen``, the bypass probe targets
and ``eco-bench-check`` stay out of CI.
