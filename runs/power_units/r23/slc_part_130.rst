Power of slc_part_130 by unit
=============================

Written by scripts/power_units.py from the sign-off run slc_part_130 (slc_part, core_clk at 7.692 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_product_lanes        1318    704  1.245  0.035      5.197  1.749  0.470  0.000   8.697
u_cross_cov             496    216  0.564  0.011      1.771  0.318  0.188  2.527   5.379
u_weight_engine        1918   1606  0.802  0.056      1.853  0.150  0.035  1.300   4.197
u_sample_buffer         214     64  0.377  0.005      0.772  0.037  0.117  1.225   2.534
u_detector              823    592  0.529  0.032      1.167  0.049  0.056  0.000   1.833
u_canceller             176    156  0.096  0.019      0.243  0.127  0.032  0.000   0.516
broadcast inputs        108    106  0.077  0.006      0.295  0.000  0.027  0.000   0.405
tick line                37      0  0.078  0.000      0.234  0.001  0.004  0.000   0.316
spares                    0      0  0.038  0.000      0.000  0.000  0.100  0.000   0.138
slot inputs              75     75  0.018  0.003      0.042  0.000  0.003  0.000   0.065
config                   57     57  0.007  0.000      0.019  0.000  0.000  0.000   0.026
reset                     1      0  0.003  0.000      0.006  0.000  0.000  0.000   0.008
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  5223   3576  3.833  0.167     11.598  2.431  1.032  5.053  24.115
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                       Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_cross_cov.u_macro.u_macro                    0      0                     0.023      0.000           0.049  2.600
u_product_lanes.g_lane[*].u_lane.part_low     96      0  1.000  0.261       0.165      0.689           0.770  1.624
u_product_lanes.g_lane[*].u_lane.acc         136      0  1.000  0.217       0.233      0.983           0.403  1.619
u_weight_engine.u_macro.u_macro                0      0                     0.019      0.000           0.004  1.324
u_product_lanes.g_lane[*].u_lane.part_high    96      0  1.000  0.240       0.163      0.686           0.450  1.299
u_product_lanes.g_lane[*].u_lane.product     128      0  1.000  0.266       0.209      0.920           0.117  1.246
u_product_lanes.g_lane[*].u_lane.b_q          64      0  1.000  0.274       0.125      0.480           0.183  0.788
u_product_lanes.g_lane[*].u_lane.a_q          64      0  1.000  0.265       0.113      0.472           0.198  0.782
u_sample_buffer.u_buffer0.u_macro              0      0                     0.018      0.000           0.038  0.668
u_sample_buffer.u_buffer1.u_macro              0      0                     0.023      0.000           0.025  0.661
u_cross_cov.wdata_q                           64      0  1.000  0.103       0.112      0.338           0.197  0.647
u_cross_cov.sum1                              64      0  1.000  0.054       0.112      0.304           0.106  0.523
u_cross_cov.sum0                              64      0  1.000  0.053       0.113      0.303           0.099  0.515
u_cross_cov.u_macro.rdata                     64      0  1.000  0.104       0.112      0.378           0.004  0.494
u_product_lanes.g_pair[*].delayed            256    256  0.062  0.002       0.034      0.310           0.039  0.384
u_product_lanes.g_pair[*].live               256    256  0.062  0.002       0.035      0.308           0.033  0.376
aux_pair                                      64     64  0.498  0.175       0.054      0.284           0.026  0.364
u_detector.sum_run                            44      0  1.000  0.040       0.093      0.204           0.036  0.333
u_weight_engine.step_imag                     45      0  1.000  0.003       0.075      0.215           0.003  0.293
u_weight_engine.step_real                     45      0  1.000  0.002       0.078      0.190           0.003  0.272
tick_line                                     31      0  1.000  0.124       0.066      0.202           0.002  0.270
u_sample_buffer.wdata1_q                      32      0  1.000  0.072       0.065      0.161           0.024  0.250
u_detector.scaled_noise                       37      0  1.000  0.002       0.068      0.167           0.011  0.246
u_canceller.g_part[*].correction              92     92  0.010  0.005       0.002      0.105           0.134  0.241
u_sample_buffer.wdata0_q                      32      0  1.000  0.072       0.058      0.158           0.024  0.240
u_weight_engine.u_macro.rdata                 32      0  1.000  0.028       0.055      0.179           0.000  0.234
u_sample_buffer.u_buffer0.rdata               32      0  1.000  0.025       0.069      0.146           0.010  0.225
u_weight_engine.old_weight                    32      0  1.000  0.002       0.070      0.152           0.001  0.223
u_sample_buffer.u_buffer1.rdata               32      0  1.000  0.024       0.071      0.148           0.000  0.218
u_weight_engine.wt_wdata                      32      0  1.000  0.001       0.063      0.154           0.000  0.218
u_weight_engine.g_fetch[*].rn_next           256    256  0.000  0.000       0.000      0.143           0.073  0.216
u_detector.noise_used                         30      0  1.000  0.000       0.052      0.153           0.005  0.210
u_detector.power                              32      0  1.000  0.002       0.054      0.143           0.011  0.208
u_cross_cov.g_aux[*].hold_imag               108    108  0.062  0.025       0.011      0.161           0.016  0.188
u_cross_cov.g_aux[*].hold_real               108    108  0.062  0.025       0.011      0.165           0.010  0.186
u_detector.noise_step                         28      0  1.000  0.002       0.047      0.132           0.007  0.186
sdfrbpq                                        0      0                     0.038      0.000           0.099  0.138
u_detector.beat_real                          17      0  1.000  0.025       0.031      0.077           0.008  0.117
u_detector.beat_imag                          17      0  1.000  0.025       0.031      0.078           0.008  0.117
u_detector.g_sum[*].sum                      352    352  0.008  0.002       0.006      0.093           0.014  0.114
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
