Top clock trunks: designed placement and reroute
================================================

The top's trunk report found 13 shapes off the grade's rule on the routed top
of ce92836. Each one was read on that layout with ``scripts/trunk_shapes.tcl``,
which takes the report's list and gives, for every shape, the net's driver and
sinks, the nearest pin of the net and what stands over that pin on Metal2 to
Metal4.

Shapes at ce92836
-----------------

===  ==========================  ======  ======  =========  ===========================================
#    Net (driver, loads)         Layer   Length  From pin   What stood over the pin
===  ==========================  ======  ======  =========  ===========================================
1    ``clknet_0__00467_``        Metal5  1.33    45.4       Nothing: a narrow piece where the wide
     (buf_8 to one buf_16)                                  Metal5 wire meets a via, mid-route
2    ``clknet_0__00477_``        Metal3  3.36    8.1        Five FIFO data wires on Metal2, the gate
     (inv_4 to one buf_16)                                  output ``_00477_`` and the trunk
                                                            ``clknet_0__00478_`` on Metal4
3    ``clknet_0__00471_``        Metal3  3.84    10.6       Six signal wires on Metal2, two other
     (buf_8 to one buf_16)                                  root trunks and two signals on Metal4
4    ``clknet_0__00470_``        Metal3  2.88    10.2       Four FIFO data wires on Metal2, three
     (buf_8 to one buf_16)                                  signal wires on Metal4
5    ``clknet_3_0__f__00466_``   Metal3  0.96    3.9        A data wire on Metal3, the gate output
     (inv_8 to four leaves)                                 ``_00470_`` and a ``link_clk`` leaf net
                                                            on Metal4
6    ``clknet_3_0__f__00466_``   Metal2  3.24    0.7        As for 5
7    ``clknet_3_0__f__00475_``   Metal3  0.96    5.1        The gate output ``_00466_`` on Metal3 and
     (inv_16 to four leaves)                                Via2, two ``link_clk`` leaf nets on Metal4
8    ``clknet_3_0__f__00475_``   Metal3  0.96    7.1        As for 7
9    ``clknet_3_0__f__00475_``   Metal2  2.10    5.1        As for 7
10   ``clknet_3_0__f__00471_``   Metal3  1.92    4.3        A FIFO data wire on Metal4
     (inv_16 to three leaves)
11   ``clknet_0__00439_``        Metal3  0.32    27.6       Nothing: mid-route, see below
     (buf_8 to two inv_8)
12   ``clknet_0__00439_``        Metal3  0.32    24.1       As for 11
13   ``clknet_0__00439_``        Metal2  4.20    24.0       As for 11
===  ==========================  ======  ======  =========  ===========================================

Lengths and distances are in um. "From pin" is the gap between the shape and
the nearest pin of its net. A shape passes the report's rule when it lies
within 4 um of that pin, and that reach was left as it is.

Shapes 1 to 10 are the link FIFO's. Its 16 word gates and the held-word gate
sit in the ``link_fifo`` region, but the tree builder's buffers belong to no
region, so the legaliser had put them outside it, side by side in the three
rows along the region's top edge (y = 1,485.5 to 1,496.9 um), in the rows
below its bottom edge and beside its left edge. All 16 root buffers stood
within 85 um of each other, with level-2 and level-3 buffers and leaves among
them, under the FIFO's data wires and each other's trunks. Shapes 11 to 13
are in the frame FIFO, whose 48 gates stand outside any region: another
gate's root trunk (``clknet_0__00446_``) jogs on Metal4 0.4 um beside
``clknet_0__00439_``, which dropped to Metal2 for 4.2 um to pass it.

Designed placement
------------------

``flow/top/gated_trees.tcl`` runs in the clock repair, right after the tree is
built. It finds the clock gates by their Liberty function and walks each
tree below its gate.

* The gates of the ``link_fifo`` region are set out in name order, one to a
  slot of 35.3 um along the region's top row (600 um over 17 gates). Each
  gate's root buffer goes 6 um to the left and its lone first branch 6 um to
  the right, in the row below.
* Every other buffer of a tree whose gate is in a region moves to the mean of
  its loads' positions, leaves first, and joins the gate's region.
* Trees outside the regions keep the builder's placement.

The clock repair then legalises, repairs and pads the trunk cells as before.

A further step was needed for the frame FIFO. Its Metal4 and Metal5 use was
read over 50 um tiles: signals take 5 to 40% of the tracks and trunks, counted
at the two and a half tracks that their rule costs, 20 to 60%, so no tile is
full and the faults there are local. After detailed routing,
``flow/top/trunk_reroute.tcl`` measures the trunks with the report's own rule
(``scripts/trunk_rule.tcl``) and routes the nets that break it again, with
every other wire in place, in up to three rounds. From the second round the
signal wires within 1 um of a fault that persists are routed again too. A
round whose result has more faults is undone. A trunk that came too close to
a supply shape is routed again with that shape behind a temporary blockage of
the rule's extra spacing, because the router holds a trunk only to the layer's
own spacing from supply vias. The last fault before that change was a Metal5
wire end 0.417 um from the Metal5 landing of a VDD via stack (0.42 um
required).

Setup repair at the global route had also left an ``sg13g2_inv_1`` driving
818 um to another, at 1.29 ns of slew against the 1.2 ns limit. The global
route's post-repair hook now repairs slew and load once more (29 buffers).

Runs
----

=================================================  =============  ===============================
Top layout                                         Trunk report   Other checks
=================================================  =============  ===============================
ce92836                                            13, 0 close    Pass
Every gated tree moved, link FIFO gates in a row   1, 2 close     Pass; shift setup 0.289 ns,
                                                                  hold 0.049 ns, skew 0.598 ns
Only region trees moved (kept)                     6, 1 close     Slew fails at 2 pins
As above, frame FIFO gates on a 12 by 4 grid       8, 3 close     Not run (dropped)
Only region trees moved, reroute rounds            0, 1 close     Slew fails at 2 pins
With supply blockages and the slew repair (kept)   0, 0 (pass)    Pass
=================================================  =============  ===============================

"Other checks" are placement, routing, antenna, slack, clocks and electrical,
run with ``signoff run --only`` on each layout. Moving every gated tree also
cleared the link FIFO but cost 20 ps of hold and 0.2 ns of skew, and a
reset path in the shift mode lost 4.4 ns to a chain of repair buffers, so only
the region trees move.

================================  ===========  ===========
Top figure                        ce92836      This change
================================  ===========  ===========
Setup slack (ns)                  0.354        0.413
Hold slack (ns)                   0.074        0.071
Clock skew (ns)                   0.391        0.541
Port skew (ns)                    0.184        0.198
Clock-pin slew, typical (ps)      108          90
Placed cells                      37,629       38,222
================================  ===========  ===========

The left column is the clean ``make signoff`` of 572ff4c, whose layouts
ce92836 keeps. The right column is the partial run on 2a62dfc with the
partition views of that commit. The clock skew figure grew as the region's
gated trees moved, and which registers set it was not looked into. The
sign-off holds the port skew, which stays within its limit.

A whole sign-off of the top on this layout then gave SIGNOFF PASS with 31
checks, DRC, LVS, antenna, routing and gate-level simulation included, and the
top's clock-path slew check passed at every corner and mode. The trunk report
passes with 0 shapes off the rule and 0 segments too close.
