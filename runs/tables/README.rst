Cell breakdown tables
=====================

Release 1.1 set placed-cell targets of at most 29,000 for the partition and
31,000 for the top, which release 2.3 attacks at their causes. The tables in
this folder break the layout's own cells of both levels down by cause, so
that each fix can be traced to a row. They are read from the final database
of each level (``6_final.odb``, after the hold repair on the extracted
routes) with its written constraints and its slow and fast SPEF, with::

    make breakdown-tables TABLES_BUILD=/var/cache/slc-rel22b TABLES_OUT=build/tables/rel22b
    make breakdown-tables TABLES_BUILD=/var/cache/slc-b23 TABLES_OUT=build/tables/b23
    make breakdown-tables TABLES_BUILD=/var/cache/slc-rel23 TABLES_OUT=build/tables/rel23

``rel22b`` is release 2.1's layout as rebuilt by release 2.2's release run,
made at commit ``2a94852``. ``b23`` is the release 2.3 base build of
``d077e52`` with the flow of release 2.1, also made at ``2a94852``, and is the
"before" of release 2.3. ``r23`` is the release 2.3 layout, as the release run of ``4fc70d7``
built it, tabulated at ``d969134``. Each folder holds four tables:
``hold.rst``, ``trees.rst``, ``ties.rst`` and ``rebuffers.rst``. Every
table's rows add up to the count of its kind that ``scripts/cell_kinds.tcl``
gives for the same database, and the scripts stop otherwise (``make
breakdown-tables-demo`` shows each of them failing). From ``r23`` on, the
planned trees' buffers (``tree_*`` and the spine repeaters ``spine_rep_*``)
are a kind of their own, ``tree``, and the tree table counts them under
other buffers.

Cell counts
-----------

===============================  ======  ======  ======  ======  ======  ======
Kind                             rel22b  b23     r23     rel22b  b23     r23
                                 part    part    part    top     top     top
===============================  ======  ======  ======  ======  ======  ======
hold                                509     478     226   1,070     715     268
fanout, slew and capacitance      2,381   2,592   1,952   4,544   4,087   2,966
planned trees and repeaters           0       0     788       0       0   1,981
port buffers                        318     318     318     188     188     186
tie                               1,483   1,491     828   1,622   1,640   1,249
rebuffer                          1,119     787     390   2,995   3,439   1,010
remap                               384     240      12      65     177       1
every placed cell                31,715  31,609  30,103  33,542  32,954  30,440
===============================  ======  ======  ======  ======  ======  ======

Headline figures
----------------

=================================================  ======  ======  ======  ======  ======  ======
Figure                                             rel22b  b23     r23     rel22b  b23     r23
                                                   part    part    part    top     top     top
=================================================  ======  ======  ======  ======  ======  ======
Hold buffers on partition inputs                      276     236      49     451     474       0
Hold buffers on ``po_`` outputs                         0       0       0      76       0       0
Hold buffers on SRAM inputs                           229     238     176     237     227     227
Hold buffers on registers, ports and scan shift         4       4       1     306      14      41
Tree floor at a fanout of 8                         2,533   2,547   2,491   3,510   3,540   3,216
Tree and rebuffer cells on scan_en                  1,129   1,015     761   2,427   2,284   1,247
Floor of the scan_en tree                             758     758     759   1,241   1,241   1,241
Tie cells                                           1,483   1,491     828   1,622   1,640   1,249
Tie floor at a fanout of 8                            803     803     803   1,201   1,201   1,201
Rebuffer and remap cells                            1,503   1,027     402   3,060   3,616   1,011
=================================================  ======  ======  ======  ======  ======  ======

In b23 every partition's clock pin is reached at about the same time in the
top (0.43 ns at the fast corner, 1.19 to 1.23 ns at the slow corner), and the
partitions' registers lie later than the top's: by 0.06 ns at the fast corner
and 0.22 to 0.26 ns at the slow corner in the flat top. Into a partition the
capture clock is thus late, which is where the top's 474 boundary hold buffers
sit, spread over all four partitions. In rel22b the four clock pins were
reached between 0.20 and 0.61 ns at the fast corner. Its hold buffers on
partition inputs sat on ``u_part0`` and ``u_part3`` alone, whose registers lay
0.16 ns after the top's, and its ``po_`` buffers on ``u_part1`` alone, whose
registers lay 0.24 ns before them. In r23 the partition's shorter tree puts
its input registers 0.078 to 0.089 ns before the top's launching registers at
the fast corner, and no hold buffer stands at the boundary at the top (run
record Release 2.3 layout).

The arrivals that the hold table adds across the boundary (the top's arrival
at the clock pin plus the partition's own mean) lie 0.006 to 0.008 ns after
the flat top's at the fast corner and 0.016 to 0.023 ns after at the slow
corner, in rel22b and b23.

What is not checked
-------------------

The endpoint classes come from the worst hold path through each buffer in the
layout constraints, not from the sign-off modes. The floors count sinks alone
and leave out distance, slew and the SRAM pins' spread over four macros, so
they are lower bounds. A net class rests on the root driver's name and on
most of its sinks, and a rebuffer's unit on the registers that its net
reaches forward, within 4,000 nets. The partition has 241 data inputs by the
ports of its database (249 inputs less core_clk, core_rst_n, scan_en,
test_mode and the four scan_in), and the tables count those.
