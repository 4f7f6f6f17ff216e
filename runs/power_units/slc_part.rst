Power of slc_part by unit
=========================

Written by scripts/power_units.py from the sign-off run slc_part (slc_part, core_clk at 8.695 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_product_lanes        1317    704  1.082  0.032      4.706  2.214  0.465  0.000   8.499
u_cross_cov             496    216  0.491  0.010      1.570  0.287  0.164  2.237   4.759
u_weight_engine        1918   1606  0.729  0.050      1.640  0.134  0.032  1.151   3.736
u_sample_buffer         214     64  0.315  0.005      0.683  0.041  0.105  1.085   2.233
u_detector              823    592  0.471  0.028      1.032  0.042  0.050  0.000   1.623
u_canceller             175      0  0.272  0.000      0.755  0.115  0.085  0.000   1.227
broadcast inputs        108    106  0.070  0.005      0.233  0.000  0.036  0.000   0.344
tick line                37      0  0.065  0.000      0.202  0.001  0.003  0.000   0.271
spares                    0      0  0.036  0.000      0.000  0.000  0.088  0.000   0.124
slot inputs              75     75  0.012  0.002      0.037  0.000  0.005  0.000   0.056
config                   57     57  0.005  0.000      0.017  0.000  0.000  0.000   0.022
reset                     1      0  0.004  0.000      0.005  0.000  0.000  0.000   0.009
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  5221   3420  3.553  0.132     10.879  2.834  1.033  4.473  22.905
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                       Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_cross_cov.u_macro.u_macro                    0      0                     0.014      0.000           0.054  2.306
u_product_lanes.g_lane[*].u_lane.part_low     96      0  1.000  0.264       0.146      0.609           0.922  1.677
u_product_lanes.g_lane[*].u_lane.acc         136      0  1.000  0.220       0.202      0.876           0.488  1.566
u_product_lanes.g_lane[*].u_lane.part_high    96      0  1.000  0.244       0.143      0.610           0.650  1.402
u_weight_engine.u_macro.u_macro                0      0                     0.014      0.000           0.006  1.171
u_product_lanes.g_lane[*].u_lane.product     128      0  1.000  0.270       0.188      0.819           0.101  1.108
u_product_lanes.g_lane[*].u_lane.b_q          64      0  1.000  0.415       0.100      0.496           0.218  0.813
u_canceller.g_part[*].correction              92      0  1.000  0.008       0.142      0.418           0.166  0.726
u_product_lanes.g_lane[*].u_lane.a_q          64      0  1.000  0.270       0.101      0.426           0.196  0.724
u_sample_buffer.u_buffer0.u_macro              0      0                     0.014      0.000           0.036  0.593
u_sample_buffer.u_buffer1.u_macro              0      0                     0.015      0.000           0.026  0.583
u_cross_cov.wdata_q                           64      0  1.000  0.103       0.097      0.298           0.170  0.565
u_cross_cov.sum1                              64      0  1.000  0.054       0.102      0.270           0.091  0.463
u_cross_cov.sum0                              64      0  1.000  0.053       0.099      0.269           0.094  0.462
u_cross_cov.u_macro.rdata                     64      0  1.000  0.104       0.100      0.335           0.002  0.437
u_canceller.g_part[*].part_out                64      0  1.000  0.025       0.099      0.255           0.033  0.387
u_product_lanes.g_pair[*].delayed            256    256  0.062  0.002       0.030      0.279           0.044  0.353
u_product_lanes.g_pair[*].live               256    256  0.062  0.002       0.032      0.272           0.036  0.339
aux_pair                                      64     64  0.498  0.176       0.053      0.223           0.035  0.311
u_detector.sum_run                            44      0  1.000  0.040       0.089      0.181           0.032  0.302
u_weight_engine.step_imag                     45      0  1.000  0.003       0.068      0.190           0.002  0.260
u_weight_engine.step_real                     45      0  1.000  0.002       0.085      0.169           0.003  0.256
tick_line                                     31      0  1.000  0.124       0.053      0.175           0.002  0.230
u_detector.scaled_noise                       37      0  1.000  0.002       0.061      0.147           0.010  0.219
u_sample_buffer.wdata1_q                      32      0  1.000  0.072       0.050      0.141           0.024  0.214
u_sample_buffer.wdata0_q                      32      0  1.000  0.072       0.050      0.140           0.023  0.214
u_weight_engine.u_macro.rdata                 32      0  1.000  0.028       0.047      0.158           0.000  0.204
u_sample_buffer.u_buffer0.rdata               32      0  1.000  0.025       0.064      0.132           0.008  0.204
u_weight_engine.wt_wdata                      32      0  1.000  0.001       0.063      0.136           0.000  0.199
u_weight_engine.old_weight                    32      0  1.000  0.002       0.062      0.134           0.001  0.197
u_weight_engine.g_fetch[*].rn_next           256    256  0.000  0.000       0.000      0.125           0.065  0.191
u_detector.power                              32      0  1.000  0.002       0.053      0.127           0.009  0.189
u_detector.noise_used                         30      0  1.000  0.000       0.049      0.135           0.004  0.188
u_sample_buffer.u_buffer1.rdata               32      0  1.000  0.024       0.055      0.130           0.000  0.186
u_cross_cov.g_aux[*].hold_imag               108    108  0.062  0.025       0.010      0.144           0.014  0.168
u_cross_cov.g_aux[*].hold_real               108    108  0.062  0.026       0.010      0.146           0.012  0.167
u_detector.noise_step                         28      0  1.000  0.002       0.045      0.115           0.006  0.167
sdfrbpq                                        0      0                     0.036      0.000           0.088  0.124
u_detector.beat_imag                          17      0  1.000  0.025       0.029      0.068           0.007  0.105
u_detector.beat_real                          17      0  1.000  0.025       0.028      0.069           0.007  0.104
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
