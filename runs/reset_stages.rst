Reset release stages
====================

Release 1.1's record (Setup repair) found that the top's worst paths before
repair were all reset distribution, down to -2.087 ns on the global routes at
``u_frame_fifo.unread_rows[0]/RESET_B``. The core reset's synchronizer
``u_core_reset`` reached every reset pin of the top's core registers within
one period. In the synthesized top of commit ``6898d7e`` these are 331 pins
(the other registers of the 8,558 have no reset), spread over the spine and
the top region.

Commit ``6257540`` puts a release stage behind the synchronizer for each unit
of the top region, inside each spine bank and on the partitions' path, twelve
in all (specification, Release stages). Each stage is one register cleared
asynchronously by the synchronized reset and followed by the test-mode
multiplexer, so a core reset still asserts everywhere at once, and every
region is released one edge after the synchronizer. The partitions' path
keeps its two registers behind its stage, so the partitions still leave reset
two edges after the top.

Runs
----

Both placements ran with the stand-in partition, since this work tree holds
no partition layout. The first ran on a copy of commit ``6898d7e`` in the
build folder, the second on the branch at commit ``6257540`` with the timing
script of this record::

    make top-place top-reset-timing top-report

Placement took 1 min 42 s and 1 min 47 s on four threads. The figures are at
the slow corner, with ideal clocks, the layout constraints at 8.695 ns and
only the placement's slew and load repair behind them.

=============================================  ======================  ======================
Paths                                          ``6898d7e``             ``6257540``
=============================================  ======================  ======================
Synchronizer to its loads                      333 endpoints,          13 endpoints,
                                               +2.716 ns at            +3.885 ns at
                                               ``u_spine3``            ``u_config_reset``
Stages to the registers of their units         none                    344 endpoints,
                                                                       +2.787 ns at
                                                                       ``u_config``, +6.25
                                                                       to +6.71 ns in the
                                                                       banks
``core_rst_n`` to register resets              +2.593 ns               +2.773 ns
``core_rst_n`` to the partitions' reset pins   +5.499 ns               +1.103 ns
``test_mode`` to register resets               -4.022 ns, 320 of 386   -3.660 ns, 317 of 398
                                               failing                 failing
Placement WNS and TNS                          -4.02 ns, -1,767.00 ns  -3.66 ns, -526.35 ns
=============================================  ======================  ======================

The longest release nets now belong to the configuration and the scheduler,
whose reset pins lie up to 1.4 mm from their stages on this placement:

.. code-block:: text

   reset_timing: synchronizer                          13 endpoints,    0 failing, worst   3.885 ns at u_config_reset.released$_DFF_PP0_/RESET_B
   reset_timing: u_config_reset.released               93 endpoints,    0 failing, worst   2.787 ns at u_config.active[52]$_DFF_PP0_/RESET_B
   reset_timing: u_scheduler_reset.released            87 endpoints,    0 failing, worst   4.970 ns at u_scheduler.frame[1]$_DFFE_PP1P_/RESET_B

The worst paths of both placements start at ``test_mode``, which the layout
times as a functional input 3.5 ns into the period. ``test_mode`` and
``core_rst_n`` now reach twelve more multiplexers across the die, and the
placement's repair chains their buffers from one to the next, which put the
partitions' test path 4.4 ns behind its old figure. Only the shift mode uses
these paths.

Function
--------

``make sim`` passed all 13 runs with a latency of 5,656 cycles. The workload
(30,480 cycles), ``reset_core`` (56,725), ``reset_link`` (22,800) and
``reset_both`` (18,845) took the same cycles as on the copy of ``6898d7e``,
and so did the same runs at 7.692 ns (30,497, 56,873, 22,817 and 19,090
cycles). ``make xcheck-rtl`` passed with the same counts as before.

``make reset-stages`` passed 10,594 checks over 250 assertions and 251
releases of the synchronized reset. In the synthesized top it found the
twelve stages, the eleven region stages with 2 to 92 register resets each and
the twelfth ahead of the partition reset register. ``make
reset-stages-demo`` saw each planted fault fail.

The sign-off command's function checks passed::

    signoff run signoff/slc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/reset_bench

Coverage reached 98.4% of lines and 95.0% of branches, and nothing in the
new logic was left uncovered. The benches caught 29 of 30 mutants and 20 of
20 in control logic. The survivor lies in the new logic: the pin input of
``u_config_reset``'s multiplexer stuck high, which no testbench run can see,
because the configuration still holds its reset values when the test-mode
phase of ``reset_both`` resets the core. The reset stage bench fails on the
same fault (``test_pin``).

Not checked
-----------

* The scan shift simulation and the four-state run of the netlists need the
  final netlists of both levels, and no layout was built past placement.
* Timing after the clock tree and on the global routes, where release 1.1
  lost most, was not run, and the placement used the stand-in partition.
* Equivalence, crossings and gate-level simulation of the sign-off command
  need the final netlist.
