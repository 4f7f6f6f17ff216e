Release 1.2 change
==================

Release 1.1 is frozen, so the change of release 1.2 is kept as patches in this
folder and never applied to the checkout. Make applies them to a copy of the
project in the build folder, and every check of the change runs there.

The change folds both covariance averages with a step of one half, and it
restarts the average of ``r`` of a main beam from the block's sum when the
block before was complete and the beam was enabled and not flagged in it. Each
partition keeps a pending bit per local beam, which the detector writes at its
decision in frame 31, and a restart bit, which the fold of the next block
reads. The fold's last entry of each beam copies the pending bit into the
restart bit after it has read the old one. ``core_rst_n`` clears both.

==================  ============================================================
File                Contents
==================  ============================================================
``rtl.patch``       The RTL: ``slc_aux_cov``, ``slc_cross_cov``,
                    ``slc_detector`` and ``slc_part``
``model.patch``     The reference model, its tests, the case generator and the
                    schedule check
``series``          The order in which the patches are applied
==================  ============================================================

Applying the patches
--------------------

``make eco-tree`` copies the checkout's tracked files, as they stand in your
working tree, to ``build/eco/tree`` and applies the patches in the order that
``series`` lists. A patch in this folder that ``series`` does not list stops
the copy. The copy shares the checkout's build folder, so its ``build/``
is the checkout's. Files whose content has not changed keep their dates, and
the copy's ``tests/cases`` is left to the patched model, which rewrites it in
``make eco-model``.

To add a patch, you write it against the checkout with ``a/`` and ``b/``
prefixes (``git diff`` gives them), put it here and add its name to
``series``.

Checks
------

``make eco`` runs every target below, and ``make ci`` runs ``make eco``.

==================  ============================================================
Target              What it does
==================  ============================================================
``eco-model``       In the copy: the model tests, the cases and the schedule
                    check, which must also fail with the pending write moved
                    to slot offset 31
``eco-check``       Fails unless ``tb/`` and ``signoff/*.limits.toml`` are the
                    same in the copy as in the checkout
``eco-check-demo``  Plants four changes in a scratch copy and expects
                    ``eco-check`` to fail on each
``eco-sim``         Every run of ``make sim`` from the copy, on the patched RTL
                    and cases, then compares the workload's rate, lanes and
                    latency with the frozen RTL's run
``eco-frozen``      The same runs on the checkout's RTL with the patched cases.
                    Every run of a case that the patched model changed must
                    fail, and the generated runs must pass
``eco-mutants``     Five restart mutants of the patched RTL, each of which must
                    fail the bench run named for it
``eco-figures``     The echo suppression of both models on every case, written
                    to ``build/eco/figures.rst``, which fails when a target of
                    the change is missed. The one-bit restart must miss them
==================  ============================================================

The bench runs take about 30 s in all on either RTL, the mutants about 90 s,
and ``make eco`` about three minutes.

Figures
-------

``scripts/eco_figures.py`` runs the frozen model (``model/``) and the patched
one (``build/eco/tree/model``) on the streams that the patched generator
writes, and splits each fall of more than 1 dB between the half step and the
restart. Its output is the run record Release 1.2 model figures, and the run
record Release 1.2 change on the model and the testbench holds the bench runs
of the change.
