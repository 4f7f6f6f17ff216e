Hold margin
===========

The layout repairs hold with margins that were set by hand: 0.15 ns at the
top, and 0.1 ns at the partition with 0.05 ns more hold uncertainty at its
SRAM clock pins. This run compares the layout's own hold slack with the
sign-off command's, endpoint by endpoint, on the release 1.0 build of commit
``14865ac`` and its sign-off run, to find where the two differ and to derive
both margins from the difference.

The tables come from ``make hold-tables`` at commit ``ca9cd8b``, with
``HOLD_BUILD`` a copy of the release build's databases, parasitics and
partition views and ``HOLD_SIGNOFF`` the release sign-off folders. Every
figure is at the fast corner, in ns. "Difference" is the layout's slack less
sign-off's on the same start and end, so a positive difference means that the
layout sees more slack than sign-off.

Hold checks counted
-------------------

The ``hold`` and ``output hold`` rows of sign-off's timing facts are counted
as hold. Both compare the early data arrival with the capture edge of the same
cycle, and the layout's hold repair pads both. The ``removal`` rows check the
release of the asynchronous resets in a path group of their own and are left
out. Their worst slack is 0.259 ns at the top and 0.174 ns at the partition,
well above the 100th worst hold slack (0.117 and 0.106 ns), so they would not
enter the sample anyway. The 100 worst of both modes hold no output port.

The same 100 endpoints are the worst in both modes of each level, and their
sign-off slack differs by at most 0.0001 ns between the modes. The figures
below are those of the functional mode, and the shift mode's agree to 0.0001
ns.

Top
---

===============================================  ========  ========  ========  ========
Layout session against sign-off                  Mean      Min       95%       Max
===============================================  ========  ========  ========  ========
``5_1_grt.odb``, global-route estimate           +0.055    +0.029    +0.078    +0.083
``6_final.odb``, hand-off fast SPEF              +0.008    -0.022    +0.026    +0.028
``6_final.odb``, sign-off's SPEF                 +0.000    -0.002    +0.001    +0.001
``6_final.odb``, sign-off's SPEF, mode SDC       +0.000    -0.002    +0.001    +0.001
===============================================  ========  ========  ========  ========

The worst 15 rows of the table:

====  ========  ========  ========  ===============================================================
Rank  Sign-off  Global    Final     Endpoint, from startpoint
                route
====  ========  ========  ========  ===============================================================
1     0.0802    0.1627    0.0617    ``u_frame_fifo.g_bank[1].g_row[1].entry_data[5]/SCD``,
                                    from ``g_bank[0].g_row[9].entry_data[61]``
2     0.0803    0.1475    0.0666    ``g_bank[1].g_row[1].entry_data[28]/SCD``, from
                                    ``g_bank[1].g_row[9].entry_data[43]``
3     0.0822    0.1570    0.0723    ``g_bank[1].g_row[1].entry_data[20]/SCD``, from
                                    ``g_bank[1].g_row[4].entry_data[20]``
4     0.0822    0.1535    0.0725    ``g_bank[1].g_row[1].entry_data[11]/SCD``, from
                                    ``g_bank[3].g_row[8].entry_data[51]``
5     0.0847    0.1644    0.0759    ``g_bank[1].g_row[1].entry_data[25]/SCD``, from
                                    ``g_bank[3].g_row[11].entry_data[56]``
6     0.0867    0.1592    0.1127    ``u_frame_fifo.main_beats[176]/D``, from
                                    ``g_bank[2].g_row[1].entry_data[48]``
7     0.0903    0.1527    0.1185    ``u_frame_fifo.main_beats[82]/SCD``, from
                                    ``u_decoder.write_data[16]``
8     0.0919    0.1635    0.0800    ``g_bank[1].g_row[1].entry_data[37]/SCD``, from
                                    ``g_bank[1].g_row[0].entry_data[37]``
9     0.0946    0.1548    0.0816    ``g_bank[1].g_row[1].entry_data[10]/SCD``, from
                                    ``g_bank[1].g_row[5].entry_data[10]``
10    0.0974    0.1589    0.1168    ``u_config.active[25]/D``, from ``u_config.newer_fields[25]``
11    0.0983    0.1721    0.0864    ``g_bank[1].g_row[1].entry_data[16]/SCD``, from
                                    ``g_bank[3].g_row[6].entry_data[7]``
12    0.0989    0.1722    0.1238    ``u_frame_fifo.main_beats[154]/D``, from
                                    ``g_bank[2].g_row[1].entry_data[26]``
13    0.0990    0.1679    0.1260    ``u_frame_fifo.main_beats[139]/D``, from
                                    ``g_bank[2].g_row[1].entry_data[11]``
14    0.0996    0.1454    0.0903    ``u_spine1.po_data[12]/D``, from ``u_part1/po_data[12]``
15    0.0997    0.1515    0.0921    ``u_spine1.po_data[23]/D``, from ``u_part1/po_data[23]``
====  ========  ========  ========  ===============================================================

``g_bank`` stands for ``u_frame_fifo.g_bank``, and the registers' ``$_DFF_P_``
suffixes are left out. 90 of the 100 rows run between registers (difference
+0.055 on average, +0.083 at most) and 10 start at a partition's output pin
(+0.048 on average, +0.053 at most). None ends at an SRAM or starts at a port.

Causes
~~~~~~

The layout tool, given sign-off's own parasitics and the mode's constraints on
the final layout, reproduces sign-off's slack to within 0.002 ns on every row.
The two timers therefore read the same derates (the grade's 0.95 early on
cells and wires, 1.092 and 1.05 late), the same reconvergence credit, the same
library views (the cells' ``fast_1p32V_m40C``, the SRAMs' ``m55C``) and the
same partition views with the same hold arcs. Neither applies clock latency to
a pin, and both propagate every clock from the port. The whole difference lies
in the wires:

===================================================================================  ===========  ==============
Source                                                                               Mean         Range
===================================================================================  ===========  ==============
Database changes after the global route (detailed route, diodes, fill)               0.000        at most 0.003
Estimate against the hand-off's extraction                                           +0.047       +0.023 to
                                                                                                  +0.101
Hand-off's fast rules against sign-off's nominal rules with 0.88 of the capacitance  +0.008       -0.022 to
                                                                                                  +0.028
Layout constraints against the mode's                                                0.000        at most
                                                                                                  0.0001
Timers                                                                               0.000        -0.002 to
                                                                                                  +0.001
===================================================================================  ===========  ==============

The database change was found by timing ``6_final.odb`` with the global-route
estimate, the hand-off's rules by timing it with sign-off's own SPEF and the
layout's constraints.

Split by path part, the estimate puts the launch clock and clock-to-output
0.075 ns earlier than sign-off on average and the capture clock 0.130 ns
earlier. The data delay differs by +0.002 ns, the reconvergence credit by
+0.004 ns and the library hold time by -0.001 ns. The estimate therefore
shrinks every clock insertion delay, and at the hold-critical endpoints, where
the capture clock arrives after the launch clock, it shrinks that skew. On the
worst row the capture branch's gated tree shows it arc by arc: the stage from
``clkbuf_0__00441_`` through the inverter ``clkbuf_2_1__f__00441_`` takes
0.153 ns at sign-off and 0.088 ns on the estimate, and the capture clock pin is reached 0.160 ns later at sign-off but
the launch clock pin only 0.084 ns later.

Wire totals of the estimate at the global route against the extractions of
the final layout (sign-off's fast SPEF with its 0.88 capacitance unit) show
the cause:

===========================  ==========  ==========  ==========  ==========
Nets                         C estimate  C sign-off  R estimate  R sign-off
===========================  ==========  ==========  ==========  ==========
636 clock trunks             26.2 pF     21.2 pF     93 kohm     375 kohm
1,206 clock leaves           32.7 pF     25.7 pF     349 kohm    714 kohm
34,276 signal nets           592.9 pF    552.7 pF    5,429 kohm  7,225 kohm
===========================  ==========  ==========  ==========  ==========

The estimate has a quarter of the trunks' resistance and half of the leaves'.
The platform's RC script stores a tenth of the LEF's cut resistance (Via1 to
Via4 2 ohm instead of 20), and its layer values hold at every corner.

Two settings were tried on the global-route database with the same endpoints:

===================================================================================  ========  ========  ========
Estimate                                                                             Mean      Min       Max
===================================================================================  ========  ========  ========
As the flow sets it                                                                  +0.055    +0.029    +0.083
Cuts at the LEF's resistance                                                         +0.036    -0.031    +0.069
Cuts at the LEF's resistance, fast corner's capacitance at 0.88 on Metal2 to Metal5  +0.061    +0.012    +0.110
===================================================================================  ========  ========  ========

The LEF's cut resistance brings the mean launch and capture clock errors to
+0.023 and -0.008 ns and lowers the largest difference by 0.014 ns, but it
widens the spread, so some endpoints become pessimistic by up to 0.031 ns. A
lower capacitance at the fast corner makes the clock faster still and is
worse.

Partition
---------

=============================================  ========  ========  ========  ========
Layout session against sign-off                Mean      Min       95%       Max
=============================================  ========  ========  ========  ========
``5_1_grt.odb``, global-route estimate         +0.017    -0.000    +0.037    +0.048
``6_final.odb``, hand-off fast SPEF            -0.005    -0.046    +0.008    +0.014
``6_final.odb``, sign-off's SPEF               -0.010    -0.050    +0.000    +0.000
``6_final.odb``, sign-off's SPEF, mode SDC     +0.002    -0.000    +0.003    +0.003
=============================================  ========  ========  ========  ========

The worst 15 rows of the table:

====  ========  ========  ========  ===============================================================
Rank  Sign-off  Global    Final     Endpoint, from startpoint
                route
====  ========  ========  ========  ===============================================================
1     0.0809    0.1288    0.0945    ``main_data[63]/SCD``, from ``u_product_lanes.beat[60]``
2     0.0817    0.1011    0.0600    ``aux_pair[14]/D``, from port ``bc_aux[14]``
3     0.0824    0.1281    0.0950    ``main_data[22]/SCD``, from ``u_product_lanes.beat[49]``
4     0.0833    0.1077    0.0778    ``noise_q[6]/D``, from port ``cfg_noise[6]``
5     0.0841    0.1076    0.0782    ``noise_q[5]/D``, from port ``cfg_noise[5]``
6     0.0872    0.1031    0.0769    ``main_data[33]/D``, from port ``mb_data[33]``
7     0.0888    0.1108    0.0833    ``main_data[62]/D``, from port ``mb_data[62]``
8     0.0894    0.1090    0.0838    ``main_data[54]/D``, from port ``mb_data[54]``
9     0.0901    0.1111    0.0854    ``main_data[53]/D``, from port ``mb_data[53]``
10    0.0903    0.1088    0.0851    ``main_data[44]/D``, from port ``mb_data[44]``
11    0.0906    0.1079    0.0911    ``u_weight_engine.g_entry[9].g_cross.value[6]/SCD``, from
                                    ``g_entry[8].g_cross.value[16]``
12    0.0906    0.1200    0.0985    ``main_data[33]/SCD``, from ``u_product_lanes.beat[1]``
13    0.0908    0.1084    0.0910    ``u_weight_engine.g_entry[9].g_cross.value[12]/SCD``, from
                                    ``g_entry[8].g_cross.value[22]``
14    0.0910    0.1038    0.0956    ``slot_block/SCD``, from ``reset_q``
15    0.0910    0.1104    0.0855    ``main_data[60]/D``, from port ``mb_data[60]``
====  ========  ========  ========  ===============================================================

76 of the 100 rows start at an input port (difference +0.014 on average,
+0.024 at most), 23 run between registers (+0.022 and +0.048) and one ends at
an SRAM data pin, ``u_weight_engine.u_macro.u_macro/A_DIN[28]`` (+0.041).

Causes
~~~~~~

====================================================================================  ===========  ==============
Source                                                                                Mean         Range
====================================================================================  ===========  ==============
Database changes after the global route                                               0.000        0.000
Estimate against the hand-off's extraction                                            +0.022       +0.001 to
                                                                                                   +0.087
Hand-off's fast rules against sign-off's                                              +0.005       -0.009 to
                                                                                                   +0.014
SRAM clock pins' hold uncertainty of the layout (0.1 ns against the clock's 0.05 ns)  -0.050       at SRAM pins
                                                                                                   only
Port budget reference of the written constraints                                      -0.016       every port path
Timers                                                                                +0.002       -0.000 to
                                                                                                   +0.003
====================================================================================  ===========  ==============

As at the top, the estimate puts the clocks early: the launch side by 0.018
ns and the capture clock by 0.028 ns on average. The wire totals have the
same shape: 36 against 167 kohm on the 306 trunks, 149 against 385 kohm on
the 733 leaves and 2,437 against 4,916 kohm on the signal nets, with 1.16 to
1.31 times sign-off's capacitance.

At the SRAM pin the estimate gives 0.046 ns more data delay and a capture
clock 0.035 ns earlier than sign-off, so that the layout would see 0.091 ns
more slack without the SRAM hold uncertainty. The uncertainty takes 0.05 ns of
that back.

The written constraints of the partition's layout keep the port budgets'
reference pin that the clock tree stage chose
(``u_weight_engine.g_entry[6].g_cross.value[29]``), while sign-off chooses it
on the final layout (``u_canceller.g_part[2].correction[19]``). Every port
path is 0.0156 ns more pessimistic in the layout for it. Sign-off also takes
the driving cell from the fast library, where the layout's constraints name
the slow one, which the same shift includes.

The timers differ by up to 0.003 ns on the partition (+0.002 on average),
against 0.002 at the top. The cause of that remainder was not found.

Sample size
-----------

A run with ``HOLD_COUNT=2000`` in the functional mode checked whether the 100
rows hold the largest differences. Among the endpoints whose global-route
slack lies within 0.05 ns of the margin, which are those that the repair
holds near it:

=========  =========  ===========  ==========  =============================
Level      Endpoints  Mean, sd     Max         SRAM data pins
=========  =========  ===========  ==========  =============================
Top        1,905      +0.023,      +0.083      11, at most +0.032
                      0.018
Partition  1,293      +0.002,      +0.048      22, at most +0.041 with the
                      0.010                    SRAM uncertainty
=========  =========  ===========  ==========  =============================

The largest difference is that of the 100 rows at both levels. Further out,
paths from the partitions' output pins into the spine reach +0.153 ns at the
top, because the estimate takes 0.064 ns off the spine's capture clock
against the hand-off's extraction, but their layout slack is about 0.3 ns.

Not checked
-----------

* The repair of the global-route stage sees the wires before the top's
  antenna step routes every net again. The flow's own report, written before
  that route, gives a worst hold slack of 0.150 ns at the fast corner, and the
  written ``5_1_grt.odb`` gives 0.066 ns at another endpoint. No database of
  the state between the two is kept, so the change could not be set against
  sign-off endpoint by endpoint.
* The derived margins have not been built. The number of hold buffers that
  they save and the sign-off slack that they leave need a rebuild of both
  levels.
* A hold repair on extracted wires after detailed routing was not tried.
