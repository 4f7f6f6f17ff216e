Corner parasitics
=================

The partition's slow and fast SPEF were the nominal extraction with its
capacitance unit set to 1.12 and 0.88 pF, so resistance stayed nominal at
every corner, and its slow and fast timing views were written from them. The
top had only the nominal SPEF, which its clock-path slew check read at every
corner. Both levels now extract each corner with rules of its own
(tools/README.rst, Parasitics), and the partition's views, which the top's
flow and its sign-off read, come from the same files.

Rule check
----------

The kit's max and min rules were compared with the nominal rules row by row
before use. Resistance is ordered on every layer, but capacitance is not: the
min rules give more capacitance than nominal on almost every row. Within
their own set (``ihp-sg13g2.nom.magic.rules`` as nominal) both are ordered.
From ``build/rcx/corner_rules.log``:

::

    corner_rules: max.magic Metal3    R x1.182        C x1.242-3.907  below nominal: 0 of 287 R rows, 0 of 232 C rows
    corner_rules: min.magic Metal3    R x0.838        C x0.954-3.044  above nominal: 0 of 287 R rows, 231 of 232 C rows
    corner_rules: min.magic Metal3    R x0.830        C x0.812-0.982  above nominal: 0 of 287 R rows, 0 of 232 C rows
    corner_rules: slow      Metal3    R x1.170        C x1.110-1.180  below nominal: 0 of 287 R rows, 0 of 232 C rows
    corner_rules: fast      Metal3    R x0.830        C x0.834-0.870  above nominal: 0 of 287 R rows, 0 of 232 C rows

The first two lines compare the kit's rules with the nominal rules, the third
the min rules with their own nominal, and the last two the rules now used.

Effect on the partition
-----------------------

The final partition was extracted with each rule set and timed in functional
mode, one corner at a time, with the latest arrival at an output port taken
as the clock-to-output. Via resistance is either the database's or the
technology LEF's (see below).

=============================================  ========  ==========  =======  =======
Parasitics, timed at the slow corner           Wire C    Wire R      Setup    Latest
                                               (pF)      (kohm)      (ns)     output
=============================================  ========  ==========  =======  =======
Nominal, database vias (the flow's own)        235.1     1,170       +0.940   2.809
Nominal, C x1.12, database vias (before)       263.3     1,170       +0.779   2.951
Kit max rules, database vias                   645.5     1,296       -2.395   4.343
Kit max rules, LEF vias                        645.5     5,560       -2.443   4.452
Nominal, LEF vias (typical now)                235.1     5,433       +0.946   2.881
Corner rules, LEF vias (slow now)              267.7     5,552       +0.753   3.055
Sign-off command's slow SPEF                   252.4     5,468       +0.909   2.952
=============================================  ========  ==========  =======  =======

=============================================  ========  ==========  =======  ========
Parasitics, timed at the fast corner           Wire C    Wire R      Hold     Earliest
                                               (pF)      (kohm)      (ns)     output
=============================================  ========  ==========  =======  ========
Nominal, C x0.88, database vias (before)       206.9     1,170       +0.086   0.655
Kit min rules, LEF vias                        510.6     5,320       +0.060   0.825
Corner rules, LEF vias (fast now)              203.6     5,315       +0.074   0.697
Sign-off command's fast SPEF                   198.3     5,468       +0.078   0.694
=============================================  ========  ==========  =======  ========

Used as they are, the kit's max rules would fail the partition by 2.4 ns at
the slow corner, and the min rules would put more wire capacitance at the fast
corner than at the typical one. The corner rules move the partition's figures
by about as much as the old scaling did, but they also vary resistance, by
layer.

The database holds a tenth of the LEF's via resistance, because the
platform's RC script sets it for the layout's own estimates, and the flow's
final extraction took it from there. With the LEF's values the partition
carries 4.6 times the resistance, which moves setup by only 6 ps and the
latest output by 72 ps. The extraction now restores the LEF's values at every
corner, as the sign-off command does.

The views of the partition changed accordingly. Clock-to-output at the
lightest load, over the 70 outputs:

====================  ==========  ==========  ===================
View                  Before      After       Change per output
====================  ==========  ==========  ===================
slow                  2.489 ns    2.587 ns    +0.050 to +0.098 ns
fast                  0.941 ns    1.001 ns    +0.034 to +0.060 ns
====================  ==========  ==========  ===================

``make part-final part-views`` took 41 s. The partition's layout did not
change, and its LEF came out the same. The stage report reads::

    stage final: setup wns 0.753 ns, tns 0.000 ns; hold wns 0.083 ns, tns 0.000 ns

The top's corner parasitics came out at 812.5, 715.4 and 624.9 pF and 8,743,
8,436 and 8,130 kohm at the slow, typical and fast corners. The sign-off
command's own typical extraction of the top has 701.8 pF and 8,514 kohm.

Hierarchical and flat timing
----------------------------

Hierarchical figures are from ``signoff run signoff/slc_top.toml --only
slack,electrical`` (``build/signoff/top_rc_before`` and
``build/signoff/top_rc``), flat figures from ``make flat-timing``, which
after the change reads the partition's parasitics from the files its views
were written from (see below). Both runs of the sign-off command passed
``slack`` (45 of 45 items) and ``electrical`` (19 of 19). Slack in ns, at the
worst endpoint of each corner and mode:

======  ======  =====  ============  ========  ============  ========
Mode    Corner  Check  Hierarchical  Flat      Hierarchical  Flat
                       before        before    after         after
======  ======  =====  ============  ========  ============  ========
func    slow    setup  +0.354        +0.353    +0.354        +0.353
func    slow    hold   +0.315        +0.189    +0.315        +0.236
func    fast    setup  +3.086        +2.920    +3.020        +2.913
func    fast    hold   +0.074        +0.044    +0.074        +0.048
shift   slow    setup  +4.729        +4.168    +4.729        +4.138
shift   slow    hold   +0.315        +0.189    +0.315        +0.236
shift   fast    setup  +7.057        +6.793    +7.057        +6.792
shift   fast    hold   +0.074        +0.044    +0.074        +0.048
======  ======  =====  ============  ========  ============  ========

The worst paths of both levels lie inside the top, so the worst setup and
hold do not move. At the typical corner the top's setup went from +2.239 to
+2.158 ns, and its hold stayed at +0.163 ns.

The flat check used to read the sign-off command's parasitics of both levels.
Those of the partition are the nominal extraction with its capacitance scaled,
which the views no longer follow. The check was run three ways on the same
netlists and compared, at every partition's input and output pins, with a
hierarchical session of the top's sign-off netlist and parasitics and the
partition views:

================================  =======  =======  ==============  ==========
Parasitics in the flat check      Setup    Hold     At the pins,    Mean
                                  slow     fast     setup slow and  difference
                                                    hold fast       at the pins
================================  =======  =======  ==============  ==========
Sign-off's, both levels           +0.353   +0.044   +0.638, +0.172  0.099
Sign-off's top, partition views'  +0.353   +0.048   +0.596, +0.175  0.091
Corner SPEF of both levels        +0.183   +0.046   +0.464, +0.161  0.105
Hierarchical                      +0.354   +0.074   +0.515, +0.175
================================  =======  =======  ==============  ==========

The flat check now reads each level's parasitics from where its hierarchical
timing took them: the top's from its sign-off run and the partition's from
the files its views were written from. It then differs from the hierarchical
timing only by the views, and at the pins it agrees best that way.

The third row shows that the top's own wires are slower with the corner
rules than with the sign-off command's scaling. The worst setup at the slow
corner is then +0.183 ns against +0.353 ns.

Clock-path slew
---------------

``make part-clock-slew top-clock-slew`` passed in every mode and corner. The
worst clock-path slew at the slow corner went from 0.331 to 0.337 ns in the
partition and from 0.328 to 0.378 ns in the top, whose check had read the
nominal parasitics at every corner. The limit is 0.6 ns.

Top rebuild
-----------

``make top-final`` copied the new views, ran synthesis again and the first
layout step, whose database came out the same, and then kept every later
step, because their keys hold the constraints but not the partition's timing
views. The placement, clock tree and repairs read those views. A trial with
the views in every step's key rebuilt the top in 4 minutes, with a new
layout. The sign-off command's slack and electrical checks passed on it
(setup +0.380 ns, hold +0.056 ns), but the flat check failed hold at the fast
corner:

::

    func   fast  hold     -0.034       -0.034         1     0.127

The failing path runs from the ``out_ready`` port to
``u_output_merge.out_valid``. Its input delay counts from the mean clock
arrival, which the flat check takes over the partitions' registers too,
0.27 ns before the capturing clock. The same path had +0.044 ns in the flat
check before, and in the hierarchical run it is not among the five worst hold
paths of ``core_clk`` (+0.063 ns and more). The trial was taken back, and the
top was rebuilt with the committed keys. Its DEF holds the same components,
nets and supply nets as the layout that the sign-off command read before.

What is open
------------

* The top's layout keys do not hold the partition's timing views, so a change
  of the views alone leaves the top's layout as it was. With the views in the
  keys the top is rebuilt, and that layout fails the flat check at
  ``out_ready`` as above.
* The flat check counts port budgets from a different mean clock arrival than
  the sign-off command (1.037 against 1.09 ns at the fast corner), so the
  ``out_ready`` path has +0.048 ns of hold in the flat check and +0.10 ns in a
  hierarchical session.
* The top's sign-off times its own wires with the scaled nominal parasitics,
  which give 0.17 ns more setup slack than the corner rules on the worst
  path.
* No whole sign-off run was made. The partition's own sign-off still extracts
  it with the scaled nominal rules, and DRC, LVS and the other checks of both
  levels were not rerun.
