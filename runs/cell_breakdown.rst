Cell breakdown of release 1.0
=============================

Release 1.0 places 30,961 cells in each partition and 36,933 in the top,
against 25,233 and 22,132 after synthesis. This record shows which steps of
the layout flow add them. The counts come from ``make breakdown`` on a copy of
the clean release build of commit ``14865ac`` and of its two sign-off
reports, run as::

    make breakdown PART_BUILD=build/ref10/part TOP_BUILD=build/ref10/top \
        SIGNOFF_PART=build/ref10/signoff/slc_part SIGNOFF_TOP=build/ref10/signoff/slc_top

It opened the 24 stage databases in 2.9 s and printed::

    cell_table: slc_part: 30961 cells in 6_final, equal to placed_cells
    cell_table: slc_top: 36933 cells in 6_final, equal to placed_cells

Kinds
-----

Every instance is counted except fill cells and macros (the SRAMs and, in the
top, the four partitions), as the sign-off command counts placed cells. Before
``3_3_place_gp`` the cells are not placed yet but are counted all the same.
Each cell takes the first kind that fits, in the order of the table.

==========  ==========================================  =====================================
Kind        Cells                                       Added by
==========  ==========================================  =====================================
diode       master ``sg13g2_antennanp``                 ``port_diode_PORT`` in the partition,
                                                        ``part_antenna_N`` in the top
tie         masters ``sg13g2_tiehi``, ``sg13g2_tielo``  synthesis and the tie repair
rebuffer    ``rebufferN``                               timing repair
remap       ``remapN``                                  logic rebuilt by timing repair
hold        ``holdN``                                   hold repair
fanout      ``fanoutN``, ``load_slewN``, ``max_capN``   fanout, slew and capacitance repair
port        ``inputN``, ``outputN``                     port buffers
clock       ``clkbuf_*``, ``clock_pin_bufferN``,        clock tree and the clock scripts
            ``clock_riseN``, ``clock_rootN``
register    flop and latch masters                      synthesis
logic       ``_N_`` and RTL names (with ``.``, ``[``    synthesis
            or ``$``)
other       any other cell                              none found
==========  ==========================================  =====================================

No stage of either level holds a cell of kind other, so no split or clone
cells occur. The registers are ``sg13g2_dfrbpq`` flops after synthesis and
their scan twins (``sg13g2_sdfrbpq``) from the floorplan on, and the register
count matches the sign-off's ``registers`` (5,163 and 8,556) at every stage.
The logic includes the clock gates of the RTL, 67 ``sg13g2_slgcp_1`` in the
partition and 103 in the top.

Partition
---------

====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======
Stage                 rebuffer  remap   hold    fanout  port    clock   diode   tie     register  logic   total
====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======
1_synth                      0       0       0       0       0       0       0       2     5,163  20,068  25,233
2_1_floorplan              563       0       0       0       0       0       0   5,647     5,163  19,474  30,847
2_floorplan                563       0       0       0       0       0       0   5,647     5,163  19,474  30,847
3_1_place_gp_skip_io       563       0       0       0       0       0       0   5,643     5,163  19,470  30,839
3_3_place_gp             3,436       0       0       0     318       0       0   5,643     5,163  18,652  33,212
3_4_place_resized        3,436       0       0     369     318       0       0   1,386     5,163  18,652  29,324
3_5_place_dp             3,436       0       0     369     318       0       0   1,386     5,163  18,652  29,324
4_1_cts                  3,186     179     465     278     318     971       0   1,386     5,163  18,457  30,403
5_1_grt                  3,186     179     547     505     318     971     249   1,386     5,163  18,457  30,961
5_2_route                3,186     179     547     505     318     971     249   1,386     5,163  18,457  30,961
5_3_fillcell             3,186     179     547     505     318     971     249   1,386     5,163  18,457  30,961
6_final                  3,186     179     547     505     318     971     249   1,386     5,163  18,457  30,961
====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======

Top
---

====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======
Stage                 rebuffer  remap   hold    fanout  port    clock   diode   tie     register  logic   total
====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======
1_synth                      0       0       0       0       0       0       0       2     8,556  13,574  22,132
2_1_floorplan              845       0       1       0       0       0       0   8,497     8,556  13,173  31,072
2_floorplan                845       0       1       0       0       0       0   8,497     8,556  13,173  31,072
3_1_place_gp_skip_io       845       0       1       0       0       0       0   8,497     8,556  13,173  31,072
3_3_place_gp             7,361       0       0       0     181       0       0   8,497     8,556  12,017  36,612
3_4_place_resized        7,361       0       0     881     181       0       0   1,525     8,556  12,017  30,521
3_5_place_dp             6,838       0       0     926     179       0       0   1,517     8,556  11,996  30,012
4_1_cts                  6,886      11   2,935     871     177   1,737       0   1,514     8,556  11,978  34,665
5_1_grt                  6,886      11   3,587   1,208     177   1,737   1,279   1,514     8,556  11,978  36,933
5_2_route                6,886      11   3,587   1,208     177   1,737   1,279   1,514     8,556  11,978  36,933
5_3_fillcell             6,886      11   3,587   1,208     177   1,737   1,279   1,514     8,556  11,978  36,933
6_final                  6,886      11   3,587   1,208     177   1,737   1,279   1,514     8,556  11,978  36,933
====================  ========  ======  ======  ======  ======  ======  ======  ======  ========  ======  ======

The column other is 0 in every row and is left out here. In the final
databases 7,341 of the partition's cells (23.7%) and 16,399 of the top's
(44.4%) were added by the layout flow, counting the tie cells.

Where the cells come in
-----------------------

The floorplan's tie repair gives every tied pin a tie cell of its own, which
replaces the 2 tie cells of synthesis with 5,647 in the partition and 8,497
in the top. Its timing repair removes 594 and 401 synthesis buffers and
inserts 563 and 845 rebuffer cells.

The timing-driven global placement adds the most. It first removes 803 and
1,114 synthesis buffers and buffers the ports, and its repair then adds 2,873
rebuffer cells in the partition and 6,516 in the top. The placement log gives
that repair as 4.21% more cell area in the partition and 8.72% in the top. The
top's log reports 91 input and 109 output buffers, of which 181 are left at
the end of the stage.

The resizing stage then removes most tie cells again (4,257 in the partition
and 6,972 in the top), because one tie cell can serve the loads near it, and
adds the fanout, slew and capacitance buffers (369 and 881). In the top the
repair of the detailed placement stage removes 1,526 buffers and 8 tie cells
and inserts 1,025, which leaves 509 cells fewer.

At the clock tree, the partition gets 971 clock cells and the top 1,737. The
repair after the tree removes buffers again (719 in the partition, 456 in the
top), rebuilds 101 and 6 cones of logic into the remap cells, and inserts 465
and 2,935 hold buffers. After the global route come the antenna diodes (249
and 1,279), 82 and 652 more hold buffers, and 227 and 337 fanout buffers.
Hold buffers are 3,587 of the top's 36,933 cells (9.7%). Routing, fill and
the final stage add no cells. The log lines behind these figures are kept in
Log excerpts, Added cells.

Power by group
--------------

Typical power of each level's release sign-off, in mW:

==============  ========  ========
Group           slc_part  slc_top
==============  ========  ========
internal         17.1509   11.5944
switching         5.3395    6.0807
leakage           0.0075    0.0108
clock             3.5343    3.4114
sequential       10.6594    8.9147
combinational     3.8314    4.0543
macro             4.4727   91.2967
total            22.4978  107.6770
==============  ========  ========

The top's own power, its total less four times the partition's, is
17.6859 mW (107.6770 less 4 x 22.4978). In the top's report the internal,
switching and leakage groups add up to the same 17.6859 mW, so they leave the
partitions out, while the clock, sequential, combinational and macro groups
add up to the total. The macro group less the four partitions leaves
1.3055 mW for the top's two SRAMs.

What is not checked
-------------------

The kinds rest on the names that the flow gives. A step that names its cells
differently is counted as other, which the table shows, but a cell that a
later step renames to a known prefix would be counted under that kind.

The top's antenna repair after the global route reports 1 added diode, but
the database holds no diode besides the 1,279 that the antenna script places
(996 and 283). The report line prints the length of the repair's result,
which may not be a count of new diodes. This was not followed further.

The top's own power assumes that its report counts each partition at the
partition's own sign-off total. The group sums above agree with that, but the
partition's power inside the top was not taken from the report on its own.
