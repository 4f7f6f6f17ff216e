Power of b23_part by unit
=========================

Written by scripts/power_units.py from the sign-off run b23_part (slc_part, core_clk at 8.695 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_product_lanes        1317    704  1.107  0.031      4.723  2.211  0.496  0.000   8.568
u_cross_cov             496    216  0.499  0.010      1.567  0.279  0.178  2.238   4.771
u_weight_engine        1918   1606  0.710  0.050      1.636  0.136  0.031  1.151   3.714
u_sample_buffer         214     64  0.303  0.005      0.683  0.038  0.105  1.084   2.218
u_detector              823    592  0.458  0.028      1.033  0.041  0.054  0.000   1.615
u_canceller             176      0  0.273  0.000      0.762  0.125  0.074  0.000   1.235
broadcast inputs        108    106  0.078  0.006      0.239  0.000  0.031  0.000   0.354
tick line                37      0  0.064  0.000      0.205  0.001  0.004  0.000   0.273
spares                    0      0  0.033  0.000      0.000  0.000  0.088  0.000   0.121
slot inputs              75     75  0.016  0.003      0.036  0.000  0.005  0.000   0.059
config                   57     57  0.007  0.000      0.018  0.000  0.000  0.000   0.025
reset                     1      0  0.002  0.000      0.005  0.000  0.000  0.000   0.007
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  5222   3420  3.551  0.132     10.908  2.831  1.067  4.473  22.962
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                       Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_cross_cov.u_macro.u_macro                    0      0                     0.017      0.000           0.053  2.308
u_product_lanes.g_lane[*].u_lane.part_low     96      0  1.000  0.264       0.144      0.616           0.924  1.684
u_product_lanes.g_lane[*].u_lane.acc         136      0  1.000  0.220       0.202      0.872           0.511  1.584
u_product_lanes.g_lane[*].u_lane.part_high    96      0  1.000  0.244       0.139      0.613           0.638  1.391
u_weight_engine.u_macro.u_macro                0      0                     0.014      0.000           0.006  1.170
u_product_lanes.g_lane[*].u_lane.product     128      0  1.000  0.270       0.179      0.828           0.102  1.109
u_product_lanes.g_lane[*].u_lane.b_q          64      0  1.000  0.415       0.100      0.505           0.232  0.837
u_canceller.g_part[*].correction              92      0  1.000  0.008       0.149      0.419           0.165  0.733
u_product_lanes.g_lane[*].u_lane.a_q          64      0  1.000  0.270       0.104      0.424           0.198  0.726
u_sample_buffer.u_buffer0.u_macro              0      0                     0.018      0.000           0.033  0.593
u_sample_buffer.u_buffer1.u_macro              0      0                     0.018      0.000           0.026  0.587
u_cross_cov.wdata_q                           64      0  1.000  0.103       0.095      0.299           0.168  0.562
u_cross_cov.sum1                              64      0  1.000  0.054       0.094      0.270           0.096  0.460
u_cross_cov.sum0                              64      0  1.000  0.053       0.095      0.270           0.091  0.455
u_cross_cov.u_macro.rdata                     64      0  1.000  0.104       0.106      0.331           0.004  0.441
u_canceller.g_part[*].part_out                64      0  1.000  0.025       0.095      0.256           0.032  0.383
u_product_lanes.g_pair[*].live               256    256  0.062  0.002       0.035      0.274           0.043  0.352
u_product_lanes.g_pair[*].delayed            256    256  0.062  0.002       0.036      0.274           0.035  0.344
aux_pair                                      64     64  0.498  0.176       0.061      0.228           0.031  0.320
u_detector.sum_run                            44      0  1.000  0.040       0.075      0.180           0.034  0.288
u_weight_engine.step_imag                     45      0  1.000  0.003       0.064      0.190           0.002  0.257
u_weight_engine.step_real                     45      0  1.000  0.002       0.070      0.168           0.003  0.241
tick_line                                     31      0  1.000  0.124       0.053      0.178           0.003  0.233
u_detector.scaled_noise                       37      0  1.000  0.002       0.061      0.147           0.010  0.218
u_sample_buffer.wdata1_q                      32      0  1.000  0.072       0.046      0.141           0.024  0.210
u_weight_engine.u_macro.rdata                 32      0  1.000  0.028       0.052      0.158           0.000  0.209
u_sample_buffer.wdata0_q                      32      0  1.000  0.072       0.043      0.141           0.023  0.207
u_sample_buffer.u_buffer0.rdata               32      0  1.000  0.025       0.059      0.131           0.010  0.200
u_weight_engine.old_weight                    32      0  1.000  0.002       0.060      0.134           0.001  0.196
u_weight_engine.wt_wdata                      32      0  1.000  0.001       0.056      0.137           0.001  0.194
u_weight_engine.g_fetch[*].rn_next           256    256  0.000  0.000       0.000      0.125           0.065  0.191
u_sample_buffer.u_buffer1.rdata               32      0  1.000  0.024       0.056      0.132           0.000  0.188
u_detector.power                              32      0  1.000  0.002       0.049      0.127           0.010  0.185
u_detector.noise_used                         30      0  1.000  0.000       0.045      0.135           0.004  0.185
u_cross_cov.g_aux[*].hold_real               108    108  0.062  0.026       0.010      0.146           0.017  0.173
u_detector.noise_step                         28      0  1.000  0.002       0.042      0.116           0.005  0.163
u_cross_cov.g_aux[*].hold_imag               108    108  0.062  0.025       0.009      0.144           0.007  0.160
sdfrbpq                                        0      0                     0.033      0.000           0.088  0.121
u_product_lanes.g_pair[*].u_gate.u_gate        0      0                     0.079      0.000           0.005  0.104
u_detector.beat_imag                          17      0  1.000  0.025       0.024      0.069           0.008  0.101
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
