Release 2.2 change
==================

Release 2.1 is frozen, so the change of release 2.2 is kept in this folder as
patches and never applied to the checkout. Make applies them to a copy of the
project in the build folder, and every check of the change runs there.

A block whose configuration has mu 15 bypasses the canceller. It leaves
exactly as it came in, with every excision flag low, and the weight engine
takes no step for it, so every beam keeps its weights, bank pointer and valid
bit. The detector, the noise estimates, the pending and restart bits and both
covariance averages run as in any other block. Steps of 0 to 14 keep their
meaning. In the RTL, the engine takes the bypass from ``mu_copy``, which it
loads at the slot pulse of frame 31, and leaves ``todo`` as it is at its start
in frame 0. The canceller captures the bypass beside the flags at the output
start in frame 12 of the next block (``out_bypass``) and holds ``beat_flag``
low while it is set. The top does not change.

====================  ============================================================
File                  Contents
====================  ============================================================
``rtl.patch``         The RTL: ``slc_weight_engine``, ``slc_canceller`` and
                      ``slc_part``
``model.patch``       The reference model, its tests and the case generator,
                      which writes the ``config`` case with a bypassed block
``series``            The order in which the patches are applied
``bypass.txt``        The change in gates: the cells taken from the spares, with
                      the logic each changes and its pins' nets, and the pins
                      that move to new nets
``spares_used.txt``   The spares used, written by ``scripts/eco_spares.py``
``frozen.sha256``     The sums of release 2.1's final DEFs, GDS and abstract,
                      which the rebuilt levels must have
====================  ============================================================

Making the copy
---------------

``make eco-tree`` copies the checkout's tracked files, as they stand in your
working tree, to ``build/eco/tree`` and applies the patches in the order that
``series`` lists. A patch in this folder that ``series`` does not list, a
listed patch that is missing, and a patch that applies only with fuzz each
stop the copy. Files whose content has not changed keep their dates. The
copy's ``tests/cases`` is copied once and then left to the patched model,
which rewrites it in ``make eco-model``.

To add a patch, you write it against the checkout with ``a/`` and ``b/``
prefixes (``git diff`` gives them), put it here and add its name to
``series``. A patch must not touch ``tb/`` or ``signoff/*.limits.toml``.

Using the copy
--------------

The copy's ``build`` is a link to the checkout's build folder, so the copy's
results land beside the checkout's. You run a target in the copy from its own
root, with a build folder of its own where the target takes one:

.. code-block:: sh

   make eco-tree
   cd build/eco/tree
   BENCH_BUILD=build/eco/bench BENCH_RUNS="config" scripts/run_bench.sh

The copy holds no locked copies beside it, so ``signoff lock`` there reports
N/A. That is expected, because the copy's ``rtl/`` and cases differ from the
locked sums by design. The lock is checked in the checkout, where it must
pass.

Checks
------

==================================  ================================================
Target                              What it does
==================================  ================================================
``eco-check``                       Fails unless ``tb/`` and
                                    ``signoff/*.limits.toml`` are the same in the
                                    copy as in the checkout, and the copy's
                                    other files differ only where a patch names
                                    them (``tests/cases`` aside)
``eco-check-demo``                  Plants seven changes in a scratch copy and
                                    expects ``eco-check`` to fail on each
``eco-model``                       In the copy, what ``make model`` runs: the
                                    model tests, the cases and the schedule
                                    check, which must also fail with the pending
                                    write at slot offset 31
``eco-cases-same``                  Fails unless every case folder but
                                    ``config`` is the checkout's byte for byte
                                    and ``config`` differs
``eco-config``                      The ``config`` run on the patched RTL and
                                    case, from the copy
``eco-sim``                         Every testbench run on the patched RTL and
                                    cases, from the copy
``eco-frozen``                      The patched ``config`` case on the
                                    checkout's RTL, which must fail, and only on
                                    beat comparisons
``eco-bypass-reset``                The ``reset_core`` run of the copy with the
                                    bypass probe, which must pass
``eco-bypass-reset-frozen``         The same run on the checkout's RTL, which
                                    must fail on the weights and on excised
                                    beats
``eco-bypass-reset-unflagged``      The probe with no block flagged, which must
                                    fail
``eco-bench-check``                 ``signoff lock`` in the checkout, then
                                    design, bench, coverage and mutants of both
                                    levels under the sign-off command, from the
                                    copy
==================================  ================================================

``make eco`` runs every target but ``eco-bench-check``. ``make ci`` runs
``eco-tree``, ``eco-check``, ``eco-check-demo``, ``eco-model``,
``eco-cases-same``, ``eco-config``, ``eco-frozen``, ``eco-bypass-reset`` and
``eco-bypass-reset-frozen``, and ``eco-placed-equivalence`` (below). The first
six took 29 s together from an empty ``build/eco``. ``make eco`` took 2 min 14 s and ``make
eco-bench-check`` 8 min 39 s (run record Release 2.2 change on the
testbench).

Bypass probe
------------

The locked testbench's ``reset_core`` run resets the core at every slot phase
on a generated stream, whose beats must leave unchanged and never excised. The
probe (``tests/bypass_reset_probe.sv``) forces the active configuration to mu
15, every beam enabled and T 0 from time 0. T 0 flags every beam of a complete
block, so each block would be cancelled and excised without the bypass, and
the testbench would fail. In each partition the probe checks the following:

* The engine starts on flagged blocks in bypass, at least one.
* The weight macro is never written, the engine never steps a beam, and
  ``weight_valid`` and ``banks`` stay 0.
* Every core reset after the first release lands while a flagged, bypassed
  block is leaving the canceller.

The probe reads ``mu_copy`` to tell a bypassed block, which both RTLs hold, so
the same probe runs on the frozen RTL. With ``+probe_threshold=32767`` no block
is flagged and the probe must fail.

Layout
------

The change is laid into release 2.1's routed partition in Metal1 to Metal3
alone (physical plan, Metal-only ECO). The layout targets live in
``tools/eco.mk`` and run from the checkout:

==============================  ================================================
Target                          What it does
==============================  ================================================
``eco-frozen-sums``             Fails unless the rebuilt release 2.1 levels
                                have the sums of ``frozen.sha256``
``eco-spares``                  Writes the spare table again and fails unless
                                it is ``spares_used.txt``
``eco-part``                    The partition's ECO in ``build/eco/part``: DEF,
                                GDS, database, parasitics, netlists and views
``eco-top``                     The top's DEF and GDS with the ECO'd partition
                                in ``build/eco/top``
``eco-synth``                   The patched RTL synthesized by the frozen
                                script, in the copy, the ECO's ``files.synth``
``eco-part-equivalence``        The ECO'd final netlist proved equal to the
                                patched RTL
``eco-placed-equivalence``      The same edits on the placed partition, proved
                                equal to the patched RTL, in CI
``eco-new-paths``               The worst setup and hold paths through each
                                used spare at both grades
``own-checks-eco``              The project's checks on the ECO'd levels at
                                ``GRADE``, from the copy
==============================  ================================================

The ECO's sign-off configurations are ``signoff/slc_part_130_eco.toml``,
``slc_part_eco.toml``, ``slc_top_130_eco.toml`` and ``slc_top_eco.toml``, run
from the copy. ``make signoff`` runs the whole chain (README, Releases).
