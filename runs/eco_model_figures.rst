.. Generated at commit 04c1fbe by that commit's scripts/eco_figures.py, from
.. model/ (release 1.1) and the patched copy's model/ (release 1.2), after
.. make eco-sim. Do not edit by hand.

Release 1.2 model figures
=========================

Generated at commit ``04c1fbe`` by that commit's ``scripts/eco_figures.py``,
after its ``make eco-sim``. The script compared release 1.1's model with
release 1.2's, and later commits hold neither the script nor release 1.1's
model, so this record is rebuilt only from a checkout of ``04c1fbe``.

These are the echo suppression figures of the reference model before and after
the release 1.2 change of the covariance averages, on the cases that the patched
case generator writes. Both models run on the same streams. A figure is the echo
power that the generator put into a flagged main beam over the power that the
block's weights leave, as in each case's ``info.txt``. Beams flagged on noise
alone have no figure.

The stream differs from the checkout's case in ``gap_middle``,
and both models run on the new one there.

Targets
-------

=========================================  ===========  ===========  ======  ======
Target                                     Release 1.1  Release 1.2  Bound   Result
=========================================  ===========  ===========  ======  ======
workload block 5, mean of every beam       1.7          6.4          >= 6    met
workload block 2 beam 28, first update     2.1          11.7         >= 4.1  met
workload block 4 beam 31, first update     1.0          5.3          >= 3.0  met
first_block block 1 beam 14, first update  2.3          5.0          >= 4.3  met
first_block block 1 beam 27, first update  1.7          4.1          >= 3.7  met
first_block block 1 beam 28, first update  2.1          4.6          >= 4.1  met
gap_frame block 3 beam 19, first update    5.2          7.3          >= 7.2  met
gap_middle block 4 beam 8, first update    3.0          5.4          >= 5.0  met
config block 2 beam 13, first update       4.9          22.8         >= 6.9  met
echo_range, lowest                         12.8         12.6         >= 10   met
=========================================  ===========  ===========  ======  ======

The lowest figure of workload block 5 is -2.7 dB, on beam 22.

The workload run of the testbench gives the rate and latency, on the frozen and
the patched RTL:

==============  ===========  ===========  ======
Figure          Release 1.1  Release 1.2  Result
==============  ===========  ===========  ======
beam_rate_ksps  1797.0       1797.0       same
latency_cycles  5656         5656         same
==============  ===========  ===========  ======

Falls of more than 1 dB
-----------------------

Each fall is split between the two parts of the change with a third model run,
the patched model with the restart left out (the half step alone). A part is
named when it takes half a decibel or more. The exponent ``e`` of the trace is
named where the change moved it.

==========  =====  ====  ===========  ===========  =============================================
Case        Block  Beam  Release 1.1  Release 1.2  Cause
==========  =====  ====  ===========  ===========  =============================================
workload    3      3     22.6         18.1         half step -4.4
workload    5      6     11.7         8.5          restart -4.3, avg_r last restarted in block 3
echo_range  1      25    17.6         13.9         half step -3.7, e 8 to 9
echo_range  1      30    21.1         16.6         half step -4.5, e 8 to 9
echo_range  2      30    26.2         24.2         half step -2.0
echo_range  5      2     34.1         32.3         half step -1.8
echo_range  6      25    43.8         37.6         half step -6.2
echo_range  7      7     57.7         56.1         half step -1.7
echo_range  7      12    60.1         50.6         half step -9.4
echo_range  7      25    39.6         37.8         half step -1.8
echo_range  8      2     45.4         44.3         half step -1.1
echo_range  8      12    43.4         41.0         half step -2.4
echo_range  10     2     48.7         46.9         half step -1.8
echo_range  10     30    59.2         53.8         half step -5.4
echo_range  11     7     62.5         57.1         half step -5.4
echo_range  11     25    55.8         53.2         half step -2.6
echo_range  12     2     51.8         50.7         half step -1.1
echo_range  12     7     54.0         52.9         half step -1.1
echo_range  14     2     71.1         58.6         half step -12.6
echo_range  14     12    67.6         66.3         half step -1.3
echo_range  14     19    64.6         59.6         half step -4.9
echo_range  14     25    67.4         60.3         half step -7.1
echo_range  14     30    68.5         63.5         half step -5.1
echo_range  15     2     62.2         59.9         half step -2.2
echo_range  15     7     77.7         70.0         half step -7.7
echo_range  15     12    69.9         59.9         half step -10.0
echo_range  16     2     69.8         65.6         half step -4.3
echo_range  16     7     76.0         66.8         half step -9.1
echo_range  17     30    80.1         77.2         half step -2.9
echo_range  18     7     73.5         68.7         half step -4.8
echo_range  18     12    71.5         66.9         half step -4.6
echo_range  19     7     80.0         73.1         half step -6.9
echo_range  19     25    70.9         69.8         half step -1.1
echo_range  20     7     79.9         70.9         half step -9.0
echo_range  20     19    75.1         64.1         half step -11.0
echo_range  20     30    84.9         83.1         half step -1.9
echo_range  21     30    72.6         71.3         half step -1.3
echo_range  22     19    71.1         64.5         half step -6.6
gap_frame   3      6     53.6         45.1         half step -8.5, e 25 to 26
gap_frame   3      11    41.9         39.9         half step -2.0, e 25 to 26
gap_frame   3      24    52.6         45.5         half step -7.0, e 25 to 26
gap_middle  4      3     73.7         44.3         half step -29.4, e 25 to 26
==========  =====  ====  ===========  ===========  =============================================

* ``echo_range``: 36 of 132 figures fall by more than 1 dB.
* ``gap_frame``: 3 of 7 figures fall by more than 1 dB.
* ``gap_middle``: 1 of 8 figures fall by more than 1 dB.
* ``workload``: 2 of 48 figures fall by more than 1 dB.

Figures by case
---------------

A beam marked restarted took its average of ``r`` from the block's sum alone.

``workload``
~~~~~~~~~~~~

=====  ====  ===========  ===========  ======  =========
Block  Beam  Release 1.1  Release 1.2  Change  Restarted
=====  ====  ===========  ===========  ======  =========
1      3     11.6         11.6         +0.0
1      10    2.0          4.2          +2.2
1      17    1.8          3.9          +2.1
2      3     23.4         23.0         -0.4
2      10    4.6          10.0         +5.4
2      17    4.0          9.0          +5.0
2      28    2.1          11.7         +9.6    yes
3      3     22.6         18.1         -4.5
3      6     1.2          5.1          +3.9    yes
3      10    6.8          13.0         +6.2
3      22    1.2          5.0          +3.8    yes
3      28    4.3          15.0         +10.7
4      6     3.1          9.4          +6.3
4      17    2.5          4.9          +2.4    yes
4      22    3.0          9.2          +6.2
4      31    1.0          5.3          +4.3    yes
5      0     1.3          6.6          +5.3    yes
5      1     1.4          6.8          +5.4    yes
5      2     1.4          7.0          +5.6    yes
5      3     3.2          6.9          +3.7    yes
5      4     1.4          7.1          +5.7    yes
5      5     1.5          6.5          +5.0    yes
5      6     11.7         8.5          -3.2
5      7     1.4          6.8          +5.4    yes
5      8     1.2          6.1          +4.9    yes
5      9     1.4          7.1          +5.7    yes
5      10    0.4          4.6          +4.2    yes
5      11    1.4          7.2          +5.8    yes
5      12    1.2          6.7          +5.5    yes
5      13    1.2          6.7          +5.5    yes
5      14    1.4          6.8          +5.4    yes
5      15    1.4          6.4          +5.0    yes
5      16    1.4          7.3          +5.9    yes
5      17    2.7          2.7          +0.0
5      18    1.3          6.6          +5.3    yes
5      19    1.3          6.7          +5.4    yes
5      20    1.5          7.6          +6.1    yes
5      21    1.5          7.0          +5.5    yes
5      22    -1.9         -2.7         -0.8
5      23    1.4          7.8          +6.4    yes
5      24    1.3          6.9          +5.6    yes
5      25    1.3          6.5          +5.2    yes
5      26    1.4          6.9          +5.5    yes
5      27    1.4          7.1          +5.7    yes
5      28    0.8          5.5          +4.7    yes
5      29    1.4          7.0          +5.6    yes
5      30    1.5          7.7          +6.2    yes
5      31    2.2          5.3          +3.1
=====  ====  ===========  ===========  ======  =========

``leak90``
~~~~~~~~~~

=====  ====  ===========  ===========  ======  =========
Block  Beam  Release 1.1  Release 1.2  Change  Restarted
=====  ====  ===========  ===========  ======  =========
1      5     50.2         50.2         +0.0
2      5     47.9         47.9         +0.0
3      5     46.2         46.2         +0.0
=====  ====  ===========  ===========  ======  =========

``echo_range``
~~~~~~~~~~~~~~

=====  ====  ===========  ===========  ======  =========
Block  Beam  Release 1.1  Release 1.2  Change  Restarted
=====  ====  ===========  ===========  ======  =========
1      2     12.8         12.6         -0.2
1      7     18.0         17.2         -0.8
1      12    14.6         15.9         +1.3
1      19    14.1         15.0         +0.9
1      25    17.6         13.9         -3.7
1      30    21.1         16.6         -4.5
2      2     23.7         30.5         +6.8
2      7     22.1         26.2         +4.1
2      12    18.7         25.8         +7.1
2      19    16.2         19.9         +3.7
2      25    20.7         21.0         +0.3
2      30    26.2         24.2         -2.0
3      2     31.2         33.2         +2.0
3      7     27.5         34.4         +6.9
3      12    20.9         25.3         +4.4
3      19    19.5         23.6         +4.1
3      25    23.3         24.2         +0.9
3      30    36.6         36.6         +0.0
4      2     31.7         33.0         +1.3
4      7     28.9         34.3         +5.4
4      12    25.3         30.9         +5.6
4      19    24.3         31.1         +6.8
4      25    29.3         31.1         +1.8
4      30    36.4         42.6         +6.2
5      2     34.1         32.3         -1.8
5      7     32.4         38.1         +5.7
5      12    31.2         35.4         +4.2
5      19    26.8         31.0         +4.2
5      25    32.3         36.1         +3.8
5      30    30.7         31.2         +0.5
6      2     31.3         31.3         +0.0
6      7     39.6         44.2         +4.6
6      12    36.8         39.8         +3.0
6      19    33.2         35.8         +2.6
6      25    43.8         37.6         -6.2
6      30    34.3         36.0         +1.7
7      2     39.9         44.3         +4.4
7      7     57.7         56.1         -1.6
7      12    60.1         50.6         -9.5
7      19    38.8         40.8         +2.0
7      25    39.6         37.8         -1.8
7      30    40.5         43.1         +2.6
8      2     45.4         44.3         -1.1
8      7     47.5         47.2         -0.3
8      12    43.4         41.0         -2.4
8      19    41.9         43.9         +2.0
8      25    44.4         43.5         -0.9
8      30    42.7         44.4         +1.7
9      2     58.7         58.2         -0.5
9      7     47.4         47.3         -0.1
9      12    48.5         48.1         -0.4
9      19    49.2         48.3         -0.9
9      25    50.1         50.1         +0.0
9      30    51.4         55.8         +4.4
10     2     48.7         46.9         -1.8
10     7     55.5         60.9         +5.4
10     12    52.0         54.7         +2.7
10     19    50.2         50.7         +0.5
10     25    65.6         65.7         +0.1
10     30    59.2         53.8         -5.4
11     2     55.5         64.9         +9.4
11     7     62.5         57.1         -5.4
11     12    50.4         49.4         -1.0
11     19    58.0         61.0         +3.0
11     25    55.8         53.2         -2.6
11     30    60.1         60.4         +0.3
12     2     51.8         50.7         -1.1
12     7     54.0         52.9         -1.1
12     12    52.4         51.9         -0.5
12     19    57.7         62.7         +5.0
12     25    55.6         56.9         +1.3
12     30    59.1         58.9         -0.2
13     2     54.8         57.3         +2.5
13     7     66.9         68.3         +1.4
13     12    58.2         60.0         +1.8
13     19    57.6         63.3         +5.7
13     25    58.2         65.3         +7.1
13     30    64.4         72.2         +7.8
14     2     71.1         58.6         -12.5
14     7     67.4         94.5         +27.1
14     12    67.6         66.3         -1.3
14     19    64.6         59.6         -5.0
14     25    67.4         60.3         -7.1
14     30    68.5         63.5         -5.0
15     2     62.2         59.9         -2.3
15     7     77.7         70.0         -7.7
15     12    69.9         59.9         -10.0
15     19    60.5         65.5         +5.0
15     25    61.6         62.2         +0.6
15     30    68.8         70.0         +1.2
16     2     69.8         65.6         -4.2
16     7     76.0         66.8         -9.2
16     12    71.9         88.2         +16.3
16     19    66.2         86.5         +20.3
16     25    61.2         65.1         +3.9
16     30    70.1         71.9         +1.8
17     2     71.9         71.0         -0.9
17     7     69.3         72.8         +3.5
17     12    65.5         68.7         +3.2
17     19    66.4         72.4         +6.0
17     25    67.0         75.7         +8.7
17     30    80.1         77.2         -2.9
18     2     76.8         78.5         +1.7
18     7     73.5         68.7         -4.8
18     12    71.5         66.9         -4.6
18     19    65.1         66.9         +1.8
18     25    75.7         76.2         +0.5
18     30    71.0         80.1         +9.1
19     2     66.5         69.5         +3.0
19     7     80.0         73.1         -6.9
19     12    68.8         74.1         +5.3
19     19    75.2         76.0         +0.8
19     25    70.9         69.8         -1.1
19     30    71.2         81.4         +10.2
20     2     70.0         80.9         +10.9
20     7     79.9         70.9         -9.0
20     12    65.0         68.6         +3.6
20     19    75.1         64.1         -11.0
20     25    66.1         78.1         +12.0
20     30    84.9         83.1         -1.8
21     2     69.9         71.9         +2.0
21     7     74.1         78.6         +4.5
21     12    67.8         70.7         +2.9
21     19    66.6         68.9         +2.3
21     25    69.7         78.2         +8.5
21     30    72.6         71.3         -1.3
22     2     68.6         72.8         +4.2
22     7     69.0         68.7         -0.3
22     12    71.1         94.1         +23.0
22     19    71.1         64.5         -6.6
22     25    71.1         70.7         -0.4
22     30    71.6         71.8         +0.2
=====  ====  ===========  ===========  ======  =========

``first_block``
~~~~~~~~~~~~~~~

=====  ====  ===========  ===========  ======  =========
Block  Beam  Release 1.1  Release 1.2  Change  Restarted
=====  ====  ===========  ===========  ======  =========
1      9     14.0         14.6         +0.6
1      14    2.3          5.0          +2.7
1      27    1.7          4.1          +2.4
1      28    2.1          4.6          +2.5
2      14    4.8          10.8         +6.0
2      28    4.5          10.3         +5.8
=====  ====  ===========  ===========  ======  =========

``config``
~~~~~~~~~~

=====  ====  ===========  ===========  ======  =========
Block  Beam  Release 1.1  Release 1.2  Change  Restarted
=====  ====  ===========  ===========  ======  =========
1      5     42.1         41.6         -0.5
2      13    4.9          22.8         +17.9   yes
3      5     19.6         27.2         +7.6    yes
3      21    1.4          1.5          +0.1
4      5     16.8         25.9         +9.1
=====  ====  ===========  ===========  ======  =========

``lookalike``
~~~~~~~~~~~~~

=====  ====  ===========  ===========  ======  =========
Block  Beam  Release 1.1  Release 1.2  Change  Restarted
=====  ====  ===========  ===========  ======  =========
1      22    1.1          1.1          +0.0
1      27    1.1          1.1          +0.0
=====  ====  ===========  ===========  ======  =========

``gap_frame``
~~~~~~~~~~~~~

=====  ====  ===========  ===========  ======  =========
Block  Beam  Release 1.1  Release 1.2  Change  Restarted
=====  ====  ===========  ===========  ======  =========
1      6     14.4         14.4         +0.0
1      11    14.3         14.3         +0.0
1      24    14.7         14.7         +0.0
3      6     53.6         45.1         -8.5
3      11    41.9         39.9         -2.0
3      19    5.2          7.3          +2.1
3      24    52.6         45.5         -7.1
=====  ====  ===========  ===========  ======  =========

``gap_middle``
~~~~~~~~~~~~~~

=====  ====  ===========  ===========  ======  =========
Block  Beam  Release 1.1  Release 1.2  Change  Restarted
=====  ====  ===========  ===========  ======  =========
1      3     13.5         13.5         +0.0
1      14    13.8         13.8         +0.0
1      25    13.2         13.3         +0.1
4      3     73.7         44.3         -29.4
4      8     3.0          5.4          +2.4
4      14    49.0         50.4         +1.4
4      22    4.2          6.8          +2.6
4      25    42.4         44.7         +2.3
=====  ====  ===========  ===========  ======  =========
