Power of slc_part_130 by unit
=============================

Written by scripts/power_units.py from the sign-off run slc_part_130 (slc_part, core_clk at 7.692 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_product_lanes        1317    704  1.223  0.036      5.319  2.502  0.525  0.000   9.604
u_cross_cov             496    216  0.555  0.011      1.774  0.324  0.185  2.528   5.378
u_weight_engine        1918   1606  0.824  0.057      1.853  0.151  0.036  1.300   4.222
u_sample_buffer         214     64  0.356  0.005      0.772  0.046  0.119  1.225   2.523
u_detector              823    592  0.533  0.032      1.166  0.047  0.057  0.000   1.835
u_canceller             175      0  0.308  0.000      0.854  0.130  0.096  0.000   1.387
broadcast inputs        108    106  0.079  0.006      0.263  0.000  0.040  0.000   0.389
tick line                37      0  0.073  0.000      0.229  0.001  0.004  0.000   0.306
spares                    0      0  0.041  0.000      0.000  0.000  0.100  0.000   0.140
slot inputs              75     75  0.014  0.003      0.041  0.000  0.006  0.000   0.064
config                   57     57  0.006  0.000      0.019  0.000  0.000  0.000   0.025
reset                     1      0  0.005  0.000      0.006  0.000  0.000  0.000   0.010
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  5221   3420  4.017  0.149     12.296  3.201  1.167  5.053  25.883
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                       Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_cross_cov.u_macro.u_macro                    0      0                     0.016      0.000           0.061  2.605
u_product_lanes.g_lane[*].u_lane.part_low     96      0  1.000  0.264       0.165      0.688           1.042  1.895
u_product_lanes.g_lane[*].u_lane.acc         136      0  1.000  0.220       0.228      0.990           0.552  1.770
u_product_lanes.g_lane[*].u_lane.part_high    96      0  1.000  0.244       0.162      0.689           0.734  1.585
u_weight_engine.u_macro.u_macro                0      0                     0.015      0.000           0.007  1.322
u_product_lanes.g_lane[*].u_lane.product     128      0  1.000  0.270       0.213      0.925           0.114  1.253
u_product_lanes.g_lane[*].u_lane.b_q          64      0  1.000  0.415       0.113      0.560           0.246  0.918
u_canceller.g_part[*].correction              92      0  1.000  0.008       0.161      0.473           0.187  0.821
u_product_lanes.g_lane[*].u_lane.a_q          64      0  1.000  0.270       0.115      0.482           0.222  0.818
u_sample_buffer.u_buffer0.u_macro              0      0                     0.016      0.000           0.041  0.670
u_sample_buffer.u_buffer1.u_macro              0      0                     0.017      0.000           0.030  0.659
u_cross_cov.wdata_q                           64      0  1.000  0.103       0.110      0.337           0.192  0.639
u_cross_cov.sum1                              64      0  1.000  0.054       0.115      0.305           0.103  0.523
u_cross_cov.sum0                              64      0  1.000  0.053       0.112      0.304           0.106  0.522
u_cross_cov.u_macro.rdata                     64      0  1.000  0.104       0.113      0.379           0.003  0.494
u_canceller.g_part[*].part_out                64      0  1.000  0.025       0.112      0.288           0.037  0.437
u_product_lanes.g_pair[*].delayed            256    256  0.062  0.002       0.034      0.315           0.050  0.398
u_product_lanes.g_pair[*].live               256    256  0.062  0.002       0.036      0.307           0.041  0.383
aux_pair                                      64     64  0.498  0.175       0.060      0.251           0.040  0.351
u_detector.sum_run                            44      0  1.000  0.040       0.101      0.204           0.036  0.341
u_weight_engine.step_imag                     45      0  1.000  0.003       0.076      0.215           0.003  0.294
u_weight_engine.step_real                     45      0  1.000  0.002       0.096      0.191           0.003  0.290
tick_line                                     31      0  1.000  0.124       0.060      0.197           0.002  0.259
u_detector.scaled_noise                       37      0  1.000  0.002       0.069      0.166           0.011  0.247
u_sample_buffer.wdata1_q                      32      0  1.000  0.072       0.057      0.159           0.027  0.242
u_sample_buffer.wdata0_q                      32      0  1.000  0.072       0.057      0.159           0.026  0.241
u_weight_engine.u_macro.rdata                 32      0  1.000  0.028       0.053      0.178           0.000  0.231
u_sample_buffer.u_buffer0.rdata               32      0  1.000  0.025       0.072      0.149           0.009  0.230
u_weight_engine.wt_wdata                      32      0  1.000  0.001       0.071      0.154           0.000  0.225
u_weight_engine.old_weight                    32      0  1.000  0.002       0.070      0.152           0.001  0.223
u_weight_engine.g_fetch[*].rn_next           256    256  0.000  0.000       0.000      0.141           0.074  0.215
u_detector.power                              32      0  1.000  0.002       0.060      0.143           0.010  0.213
u_detector.noise_used                         30      0  1.000  0.000       0.055      0.153           0.005  0.213
u_sample_buffer.u_buffer1.rdata               32      0  1.000  0.024       0.063      0.147           0.000  0.210
u_cross_cov.g_aux[*].hold_imag               108    108  0.062  0.025       0.011      0.163           0.016  0.190
u_cross_cov.g_aux[*].hold_real               108    108  0.062  0.025       0.011      0.165           0.013  0.189
u_detector.noise_step                         28      0  1.000  0.002       0.051      0.130           0.007  0.188
sdfrbpq                                        0      0                     0.041      0.000           0.100  0.140
u_detector.beat_imag                          17      0  1.000  0.025       0.033      0.077           0.008  0.119
u_detector.beat_real                          17      0  1.000  0.025       0.031      0.078           0.008  0.117
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
