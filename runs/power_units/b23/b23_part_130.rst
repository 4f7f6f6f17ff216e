Power of b23_part_130 by unit
=============================

Written by scripts/power_units.py from the sign-off run b23_part_130 (slc_part, core_clk at 7.692 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_product_lanes        1317    704  1.251  0.035      5.338  2.498  0.561  0.000   9.682
u_cross_cov             496    216  0.565  0.011      1.771  0.316  0.201  2.528   5.391
u_weight_engine        1918   1606  0.802  0.057      1.849  0.153  0.035  1.300   4.197
u_sample_buffer         214     64  0.343  0.005      0.772  0.043  0.119  1.225   2.507
u_detector              823    592  0.518  0.032      1.167  0.047  0.062  0.000   1.826
u_canceller             176      0  0.309  0.000      0.862  0.141  0.084  0.000   1.396
broadcast inputs        108    106  0.088  0.006      0.270  0.000  0.035  0.000   0.400
tick line                37      0  0.072  0.000      0.232  0.001  0.004  0.000   0.309
spares                    0      0  0.038  0.000      0.000  0.000  0.100  0.000   0.137
slot inputs              75     75  0.018  0.003      0.041  0.000  0.006  0.000   0.067
config                   57     57  0.008  0.000      0.020  0.000  0.000  0.000   0.028
reset                     1      0  0.003  0.000      0.006  0.000  0.000  0.000   0.008
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  5222   3420  4.014  0.149     12.328  3.198  1.205  5.054  25.948
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                       Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_cross_cov.u_macro.u_macro                    0      0                     0.020      0.000           0.060  2.608
u_product_lanes.g_lane[*].u_lane.part_low     96      0  1.000  0.264       0.162      0.697           1.044  1.903
u_product_lanes.g_lane[*].u_lane.acc         136      0  1.000  0.220       0.228      0.986           0.577  1.790
u_product_lanes.g_lane[*].u_lane.part_high    96      0  1.000  0.244       0.158      0.692           0.721  1.571
u_weight_engine.u_macro.u_macro                0      0                     0.015      0.000           0.006  1.322
u_product_lanes.g_lane[*].u_lane.product     128      0  1.000  0.270       0.203      0.936           0.115  1.253
u_product_lanes.g_lane[*].u_lane.b_q          64      0  1.000  0.415       0.113      0.570           0.263  0.946
u_canceller.g_part[*].correction              92      0  1.000  0.008       0.168      0.474           0.186  0.828
u_product_lanes.g_lane[*].u_lane.a_q          64      0  1.000  0.270       0.117      0.479           0.224  0.820
u_sample_buffer.u_buffer0.u_macro              0      0                     0.020      0.000           0.037  0.670
u_sample_buffer.u_buffer1.u_macro              0      0                     0.021      0.000           0.029  0.663
u_cross_cov.wdata_q                           64      0  1.000  0.103       0.108      0.338           0.190  0.636
u_cross_cov.sum1                              64      0  1.000  0.054       0.107      0.305           0.108  0.520
u_cross_cov.sum0                              64      0  1.000  0.053       0.107      0.305           0.102  0.514
u_cross_cov.u_macro.rdata                     64      0  1.000  0.104       0.120      0.374           0.004  0.498
u_canceller.g_part[*].part_out                64      0  1.000  0.025       0.107      0.289           0.037  0.433
u_product_lanes.g_pair[*].live               256    256  0.062  0.002       0.039      0.310           0.048  0.397
u_product_lanes.g_pair[*].delayed            256    256  0.062  0.002       0.040      0.309           0.040  0.389
aux_pair                                      64     64  0.498  0.175       0.069      0.258           0.035  0.361
u_detector.sum_run                            44      0  1.000  0.040       0.084      0.203           0.038  0.326
u_weight_engine.step_imag                     45      0  1.000  0.003       0.072      0.215           0.003  0.290
u_weight_engine.step_real                     45      0  1.000  0.002       0.079      0.190           0.003  0.272
tick_line                                     31      0  1.000  0.124       0.060      0.201           0.003  0.264
u_detector.scaled_noise                       37      0  1.000  0.002       0.069      0.167           0.011  0.247
u_sample_buffer.wdata1_q                      32      0  1.000  0.072       0.052      0.159           0.027  0.238
u_weight_engine.u_macro.rdata                 32      0  1.000  0.028       0.058      0.178           0.000  0.237
u_sample_buffer.wdata0_q                      32      0  1.000  0.072       0.049      0.159           0.026  0.234
u_sample_buffer.u_buffer0.rdata               32      0  1.000  0.025       0.067      0.148           0.011  0.226
u_weight_engine.old_weight                    32      0  1.000  0.002       0.068      0.152           0.001  0.221
u_weight_engine.wt_wdata                      32      0  1.000  0.001       0.064      0.155           0.001  0.219
u_weight_engine.g_fetch[*].rn_next           256    256  0.000  0.000       0.000      0.141           0.074  0.215
u_sample_buffer.u_buffer1.rdata               32      0  1.000  0.024       0.063      0.149           0.000  0.212
u_detector.power                              32      0  1.000  0.002       0.055      0.143           0.011  0.209
u_detector.noise_used                         30      0  1.000  0.000       0.051      0.153           0.005  0.209
u_cross_cov.g_aux[*].hold_real               108    108  0.062  0.025       0.011      0.165           0.019  0.195
u_detector.noise_step                         28      0  1.000  0.002       0.047      0.131           0.006  0.184
u_cross_cov.g_aux[*].hold_imag               108    108  0.062  0.025       0.010      0.162           0.008  0.181
sdfrbpq                                        0      0                     0.038      0.000           0.100  0.137
u_product_lanes.g_pair[*].u_gate.u_gate        0      0                     0.089      0.000           0.006  0.117
u_detector.beat_imag                          17      0  1.000  0.025       0.028      0.078           0.009  0.114
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
