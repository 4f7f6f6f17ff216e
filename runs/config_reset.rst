Configuration reset at block 0
==============================

The active configuration of ``slc_config`` (register ``active``) is loaded
into the partitions at every block boundary and must hold its reset values
(every beam disabled, ``mu`` 4, ``T`` 4096, ``N0`` 16384) at block 0 after
a core reset. Release 1.2's review found that after the testbench's first
reset it read ``T`` 0 and ``N0`` 0 at block 0's configuration load, and took
its reset values only at the first core reset in mid-run (run record Release
1.2 change on the model and the testbench, section Block 0 after the first
reset).

Cause
-----

``active`` has an asynchronous reset on ``core_reset_n`` and is clocked by
``u_active_gate``, whose enable is low throughout a reset. In simulation the
reset branch therefore runs only on a falling edge of ``core_reset_n`` or on
a gated clock edge, and in reset there is no gated clock edge. The
testbench holds ``core_rst_n`` low from time 0, which is a legal reset. The
simulator used by ``make sim`` and by the sign-off bench is two-state and
starts every variable at 0, so neither ``core_rst_n`` nor the synchronizer's
flops (and so ``core_reset_n``) ever fall at the first reset. ``active``
keeps its start value of 0 until the first core reset in mid-run, whose
falling edge applies the reset values.

In a four-state simulator the synchronizer's output goes from unknown to 0
at time 0, which counts as a falling edge, so the reset values are applied.
On silicon the flip-flops' clear and set pins act on the level and are not
affected. The RTL, however, relied on an edge that a reset held low from
power-up need not give, and its state after such a reset depended on the
start state of the synchronizer. With a random start
(``+verilator+rand+reset+2``) two of ten seeds left ``active`` at its random
start value at block 0, with random enables, and seven to eight of the 13
runs then failed bit-exact.

The configuration's gated registers ``newer_fields`` and ``older_fields``
have no reset and are not concerned.

Other registers in the same position
------------------------------------

An elaboration of the RTL with Yosys lists 128 groups of registers with an
asynchronous reset in the modules. Nine of them are clocked through a clock
gate whose enable is low in reset, and these are listed below. The others
are clocked by ``core_clk`` or ``link_clk``, which run throughout a reset,
so the first clock edge in reset applies their reset value in any
simulator. A second probe counted the reset events of each group (falling
edges of ``rst_n``, and gated clock edges while it is low) before the first
release in ``config``, in the simulator of ``make sim``:

======================  ===================================  ====  ======  ========================================
Module                  Registers                            Bits  Events  First read
======================  ===================================  ====  ======  ========================================
``slc_config``          ``active``                           81    0       block 0's configuration load, fixed here
``slc_aux_cov``         ``bc_r_exp``, ``scale``              11    1       after both are written in the first
                                                                           last frame, through ``average_valid``
``slc_spine_bank``, x4  ``part_sch_beam``,                   11    0       by the partition, one cycle after they
                        ``part_sch_frame``,                                load at the first ``sch_slot``
                        ``part_sch_block``,
                        ``part_sch_gap``, ``part_mb_valid``
``slc_spine_bank``, x4  ``po_excised``                       1     0       only with ``po_valid``, which loads
                                                                           with it
======================  ===================================  ====  ======  ========================================

``slc_aux_cov`` sees one gated edge only because its ``step`` counter starts
at 0 rather than at its idle value 48, which keeps the gate open until the
first clock edge. The reset values of the last three rows are 0, which is
also the simulator's start value, and none of them is read before it has
been loaded, so they were left unchanged. With the fix, all 13 runs pass from
ten random starts (see below), which would be unlikely if one of them reached
an output.

Fix
---

The enable of ``u_active_gate`` now also holds while ``rst_n`` is low, so
the clock edges in reset reach ``active`` through the gate and its reset
branch runs at each of them. The minimum reset of 80 ns spans at least nine
``core_clk`` edges. After the release the enable is the same as before, and
the edge at which ``core_reset_n`` rises still sees it low and applies the
reset value, so the function is unchanged. The change is one term in
``rtl/top/slc_config.v``.

Check
-----

``make config-reset`` builds the bench as ``make sim`` does, with
``tests/config_reset_probe.sv`` bound into ``slc_config``, and runs
``config`` and ``reset_core``. The probe checks the configuration at the
first load after every core reset and stops the run with ``$error`` on any
value other than the reset values, or when no such load was seen. On the RTL
before the fix it failed both runs:

.. code-block:: text

   bench: test=config              FAIL    0.04 s        ? cycles
       [1152000] %Error: config_reset_probe.sv:29: Assertion failed in slc_tb.dut.u_config.u_reset_probe: configuration after core reset 1 is T 0, N0 0, mu 0, enables 00000000, expected T 4096, N0 16384, mu 4, enables 0
   bench: test=reset_core          FAIL    0.03 s        ? cycles
   0 passed, 2 failed

With the fix it checks 1 load in ``config`` and 9 in ``reset_core``:

.. code-block:: text

   probe: load after core reset 1 at 1152000 ps: T 4096, N0 16384, mu 4, enables 00000000
   probe: load after core reset 2 at 54505000 ps: T 4096, N0 16384, mu 4, enables 00000000
   bench: test=config              PASS    2.31 s    26384 cycles  latency_cycles 5656
   bench: test=reset_core          PASS    3.86 s    56725 cycles  latency_cycles 5656
   2 passed, 0 failed

It took 19 s before the fix and 27 s after, building included. ``make ci``
runs it after ``make sim``.

Results
-------

The probe values are ``T`` and ``N0`` at block 0's configuration load
(1,152 ns) in ``config`` and ``reset_core``. The sign-off bench was probed in
a copy of the sign-off command's own build, with the probe added to its
source list.

==================================================  =======================  =======================
Run                                                 Before the fix           After the fix
==================================================  =======================  =======================
Probe, simulator of ``make sim``                    T 0, N0 0, mu 0          T 4096, N0 16384, mu 4
Probe, sign-off bench                               T 0, N0 0                T 4096, N0 16384
Probe, four-state simulator                         T 4096, N0 16384         T 4096, N0 16384
Reset events at ``active``, ``make sim``            0                        37
Reset events at ``active``, four-state simulator    1                        38
``make config-reset``                               0 passed, 2 failed       2 passed, 0 failed
``make sim``                                        13 passed, 0 failed      13 passed, 0 failed,
                                                                             logs identical
Latency, every run                                  5,656 cycles             5,656 cycles
Sign-off ``--only bench``                           PASS, 16 of 16           PASS, 16 of 16
Sign-off ``--only design,bench``                    not run                  PASS, 14 and 16 items
Sign-off lock, design, bench, coverage, mutants     not run                  PASS, mutants 100.0%
``make xcheck-rtl``                                 not run                  XCHECK PASS
13 runs from random starts, seeds 1 to 10           115 of 130 pass          130 of 130 pass
==================================================  =======================  =======================

The sign-off runs used ``-j 8`` and the output folders
``build/signoff/config_bench`` and ``build/signoff/config_checks``. The
random starts used the sign-off bench build, which leaves out the internal
checks. Those checks fire within the first 10 ns of some random starts,
before the reset has reached the partitions.

The fix also brings the RTL in line with the model at block 0. The
``disabled`` restart mutant (pending bits set for disabled beams), planted
in a copy, changed no output of ``config`` before output frame 96 before the
fix, and failed at output frame 32, beam 5 after it. The ``config`` case
states that this fault changes 32 beats of block 1.

Not checked
-----------

* The released layouts do not contain the change. Synthesis, the layout,
  equivalence and timing were not run. The new enable is reached from the
  core reset tree, whose endpoints at ``u_config.active`` were among the
  worst paths of release 1.1 before repair, so it needs timing in the next
  layout.
* Gate-level simulation of the change was not run.
* ``make eco-tree``, and with it ``make eco`` and ``make ci``, stops at the
  base commit ``6898d7e`` already, because the ECO's patches are merged into
  the sources and no longer apply.
