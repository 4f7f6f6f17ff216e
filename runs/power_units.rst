Power by unit
=============

The sign-off power of each level is split here by RTL unit and by group of
cells, so that a change to the RTL can be aimed at the registers and buses
that spend it. The tables come from ``make power-units`` on the four sign-off
runs of release 2.1's levels as release 2.2's release run rebuilt them, run
as::

    make power-units POWER_SIGNOFF=/var/cache/slc-rel22b/signoff

The script reads each run's ``power/instances.tsv``, ``activity/activity.tcl``,
``layout/final.v`` and ``report.json``. The cells of each level sum to the
report's total to 0.1 %, and for the top the four partitions are added with
the power of the partition run at the same grade (the report counts each
``slc_part`` with the figure of its own run and lists the partitions' cells at
0 W). ``make power-units-demo`` shows the script failing on a missing power
row, on a total that does not match and on an unparsed activity line.

Rules
-----

Each cell is put in one group:

==========  =================================================================
Group       Cells
==========  =================================================================
clock       ``clkbuf_*`` and ``clock_*`` cells of the clock scripts
gate        ``sg13g2_slgcp_1`` through the ``slc_clock_gate`` wrapper
register    flop and latch masters
logic       ``_N_`` cells of synthesis and named cells inside SRAM wrappers
flow        rebuffer, remap, hold, fanout, port, tie and diode cells of the
            layout flow, and the spare cells
sram        the SRAM macros
==========  =================================================================

Registers, clock gates and macros are named by synthesis after the RTL and
belong to the register group of their name, with generate indices folded
(``u_product_lanes.g_lane[*].u_lane.acc``). The units are the instances below
each level (``u_detector``, ``u_spine2``). Registers at the top of the
partition form the units slot inputs, config, broadcast inputs, tick line and
reset, and the top's reset synchronizers and stages form the unit reset
stages. Spare cells form the unit spares.

Every other cell is split over the register groups that its output reaches.
A cell passes its share in equal parts to each of its loads, through unnamed
cells, until a register, gate or macro pin takes it. Clock buffers therefore
go to the registers they clock. The top's clock buffers that end at the
partitions' ``core_clk`` pins form the unit partition clocks. A cell that
reaches only ports or partition pins takes the groups of its drivers in the
same way. The split count is as follows:

=================================  =============  =============
Cells                              slc_part       slc_top
=================================  =============  =============
By their loads                     25,784         23,559
Of those, over several groups      4,072          5,134
By their drivers                   70             704
Unattributed (diodes, at 0 mW)     249            120
=================================  =============  =============

At 115 MHz the cells split over several groups hold 3.505 mW of the
partition and 4.628 mW of the top, the driver rule 0.006 mW and 0.260 mW, and
no power is left unattributed. A register is counted as gated when its clock
pin, followed back through single-input cells, reaches a clock gate.

Units
-----

Power is in mW on the workload at the typical corner. The full tables, with
the forty register groups of most power and the flow kinds apart, are in
``power_units/`` (``slc_part.rst`` and the ``*_units.tsv``, ``*_groups.tsv``
and ``*_buses.tsv`` files).

=================  =========  =====  =======  =======
Partition unit     Registers  Gated  115 MHz  130 MHz
=================  =========  =====  =======  =======
u_product_lanes        1,317    704    8.499    9.604
u_cross_cov              496    216    4.759    5.378
u_weight_engine        1,918  1,606    3.736    4.222
u_sample_buffer          214     64    2.233    2.523
u_detector               823    592    1.623    1.835
u_canceller              175      0    1.227    1.387
broadcast inputs         108    106    0.344    0.389
tick line                 37      0    0.271    0.306
spares                     0      0    0.124    0.140
slot inputs               75     75    0.056    0.064
config                    57     57    0.022    0.025
reset                      1      0    0.009    0.010
total                  5,221  3,420   22.905   25.883
=================  =========  =====  =======  =======

=================  =========  =====  =======  =======
Top unit           Registers  Gated  115 MHz  130 MHz
=================  =========  =====  =======  =======
u_aux_cov                761    686    3.850    4.349
u_frame_fifo           3,612  3,584    2.985    3.372
u_link_fifo            1,198  1,088    2.225    2.458
u_spine2                 308    303    1.576    1.781
u_output_merge           902    804    1.325    1.498
u_decoder                179      0    1.289    1.457
u_aux_path               331    297    1.185    1.339
u_spine0                 308    303    1.092    1.234
u_spine3                 308    303    1.081    1.221
u_spine1                 308    303    0.877    0.991
u_scheduler               86      0    0.570    0.644
spares                     0      0    0.303    0.343
partition clocks           0      0    0.290    0.328
u_config                 254    243    0.122    0.138
reset stages              15      0    0.119    0.132
total                  8,570  7,914   18.889   21.285
=================  =========  =====  =======  =======

By group at 115 MHz the partition spends 3.553 mW in the clock tree, 0.132 mW
in clock gates, 10.879 mW in registers, 2.834 mW in logic, 1.033 mW in flow
cells and 4.473 mW in its SRAMs. The top spends 3.986, 0.200, 8.959, 0.930,
3.509 and 1.305 mW. Of the top's flow cells, 1.659 mW are rebuffers and 1.497
mW fanout buffers, most of them on the spine.

Broadcast buses
---------------

The top's ``bc_aux`` feeds the spine banks' ``part_bc_aux`` registers, which
load with ``bc_aux_valid`` (8 cycles of each 16-cycle slot) and drive the
partitions' ``bc_aux`` pins. Toggles are per bit and core cycle, the mean of
the four banks, at 115 MHz.

==================  ====  ==========  ======  ======  =========  ==============
Spine register      Bits  Clock rate  D       Q       Registers  Logic and flow
==================  ====  ==========  ======  ======  =========  ==============
part_bc_aux          256       0.498  0.3513  0.1756      1.406           2.132
part_mb_data         256       0.062  0.0253  0.0253      0.170           0.104
po_data              256       0.062  0.0253  0.0253      0.196           0.007
part_bc_r_data       128       0.002  0.0009  0.0009      0.003           0.003
part_cfg_noise       120       0.000  0.0000  0.0000      0.000           0.000
==================  ====  ==========  ======  ======  =========  ==============

The inputs of ``part_bc_aux`` toggle twice as often as its outputs, because
the auxiliary path steps its pair multiplexer through all 16 cycles of a slot
and the spine registers take only the first 8. The 2.132 mW of cells that
feed them, mostly rebuffers and fanout buffers along the spine, carry these
toggles. The partition pins themselves toggle at 0.1756 (``bc_aux``), 0.0253
(``mb_data``, ``po_data``), 0.1245 (``sch_slot``, ``bc_aux_valid``) and below
0.001 for ``bc_r_*`` and ``cfg_*``.

Registers clocked in every cycle
--------------------------------

The ungated registers whose outputs change in few cycles spend their clock
power for nothing, since synthesis builds each enable as a multiplexer in
front of a flop that is clocked in every cycle. A flop clocked in every cycle
with a constant input takes 4.9 uW at 115 MHz (a spare ``sg13g2_sdfrbpq_1``).
The largest such groups at 115 MHz are:

=========================================================  ====  ======  =====
Group                                                      Bits  Q       Total
=========================================================  ====  ======  =====
u_canceller.g_part[*].correction                             92  0.0085  0.726
u_cross_cov.sum0 and sum1                                   128  0.0537  0.926
u_weight_engine.step_real and imag                           90  0.0025  0.521
u_detector.power, noise_used, noise_step and scaled_noise   127  0.0015  0.765
u_output_merge.out_data (top)                                64  0.1001  0.649
u_link_fifo.beat (top)                                       64  0.1163  0.625
u_decoder.packet_head (top)                                  51  0.0000  0.362
u_scheduler.gap_history (top)                                44  0.0000  0.275
=========================================================  ====  ======  =====

The spare flops are clocked too and cost 0.124 mW in the partition and
0.303 mW in the top with their clock tree share. The product lanes run in
every cycle of the workload (``feed_on`` is high 99.5 % of the time), and
the canceller half of their work is used only for flagged beats
(``beat_flag`` is high 16.8 % of the time).

Changes to the RTL
------------------

Five changes follow from the tables. Each saving is estimated from the
table's line at 115 and 130 MHz, as the toggles or clock edges removed times
the power that the line spends on them, less the new clock gates at about
5 uW each with their clock share. The savings are estimates until the levels
are laid out and signed off again.

===================================================================  =====  =======  =======  =========
Change                                                               Level  115 MHz  130 MHz  Commit
===================================================================  =====  =======  =======  =========
Lane operands held at zero in the canceller jobs of unflagged beats  part   1.47     1.66     8d00c62
Canceller correction and output parts behind clock gates             part   0.86     0.97     a9e7e72
Auxiliary pair multiplexer held while ``bc_aux_valid`` is low        top    1.14     1.29     1a47e8e
Decoder ``packet_head`` and ``number`` behind clock gates            top    0.43     0.49     65980f9
Scheduler ``gap_history`` behind a clock gate                        top    0.27     0.30     730a48b
===================================================================  =====  =======  =======  =========

The lane change removes the canceller half of the lanes' data toggles for
the 83.2 % of beats that leave unchanged. It takes 0.416 of the 3.531 mW that
the lane registers and their logic spend above the 4.9 uW per flop of their
clock. The flag is taken from the canceller's ``out_flags`` and ``out_bypass``
at the lanes' start (``tick[5]``) and held for the whole feed, because with 8
lanes the feed runs into the next slot. The estimates come to 2.33 mW for the
partition (22.905 mW to about 20.57 mW against the target of 22.50 mW) and
1.84 mW for the top's own power (18.889 mW to about 17.05 mW against 17.69
mW). The partition gets 8 clock gates more (75) and the top 3 more (106).

Every change keeps the ports cycle for cycle. ``make sim`` passed all 13
runs after each commit, ``make model`` wrote nothing new, and
``make bench-check-130`` passed design and bench at both levels, and
``make bench-check`` passed lock, design, bench, coverage and mutants of the
top at 115 MHz. Equivalence
with the netlists is left to the flow.

Candidates that remain, from the same tables at 115 MHz, are the enabled
registers ``u_cross_cov.sum0`` and ``sum1`` (0.926 mW), the detector's noise
and power registers (0.765 mW), ``u_weight_engine.step_real`` and
``step_imag`` (0.521 mW), ``u_output_merge.out_data`` (0.649 mW) and
``u_link_fifo.beat`` (0.625 mW). The spare flops, clocked by the tree, are a
matter for the layout flow.

Release 2.3 base
----------------

The release 2.3 base build in ``/var/cache/slc-b23`` has sign-off runs of
its power checks. The partition gives 22.962 mW at 115 MHz and 25.948 mW at
130 MHz, split as in ``power_units/b23``, with ``u_product_lanes`` at 8.568
and 9.682 mW. The top's runs ``b23_top`` and ``b23_top_130`` stopped in their
power check, which found no partition report, so their report holds no total
and the script refuses them.

Release 2.3 layout
------------------

The release 2.3 layout, built from ``0696208`` with the five changes above,
was tabled from the runs that recorded runs/signoff.csv, with::

    make power-units POWER_SIGNOFF=/var/cache/slc-i3/signoff POWER_UNITS=build/power_units/r23

The tables are in ``power_units/r23``. The planned trees and the spine
repeaters are the flow group ``tree``, and the top's one ``wireN`` buffer of
the slew repair counts as fanout. The partition draws 21.340 mW at 115 MHz
against 22.905 mW in release 2.1, and the top's own power is 16.804 mW
against 18.889 mW:

========================  ===========  ===========  ==================================
Unit, 115 MHz             Release 2.1  Release 2.3  Change behind it
========================  ===========  ===========  ==================================
``u_product_lanes``       8.499        7.696        operands held through unused
                                                    canceller jobs
``u_canceller``           1.227        0.457        clock gates on the correction and
                                                    output parts
partition, total          22.905       21.340
``u_spine0`` to ``3``     4.626        3.303        pair multiplexer held between valid
                                                    beats, spine repeaters
``u_decoder``             1.289        0.903        clock gates on the header registers
``u_scheduler``           0.570        0.334        clock gate on the gap history
top's own, total          18.889       16.804
========================  ===========  ===========  ==================================

The estimates of the changes were 2.33 mW for the partition and 1.84 mW for
the top. The layout gives 1.57 and 2.09 mW, on a layout whose cells, trees and
clock also changed, so the table does not split the figure between the
changes and the layout. At 130 MHz the partition draws 24.115 mW and the
top's own power is 18.948 mW. The release run of ``4fc70d7`` built the same
partition and a top 60 cells larger, whose own power is 16.821 mW at 115 MHz
and 18.966 mW at 130 MHz (run record Release 2.3).
