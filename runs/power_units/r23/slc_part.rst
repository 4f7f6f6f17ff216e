Power of slc_part by unit
=========================

Written by scripts/power_units.py from the sign-off run slc_part (slc_part, core_clk at 8.695 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_product_lanes        1318    704  1.101  0.031      4.599  1.548  0.416  0.000   7.696
u_cross_cov             496    216  0.499  0.010      1.567  0.282  0.166  2.237   4.760
u_weight_engine        1918   1606  0.710  0.050      1.640  0.133  0.031  1.151   3.714
u_sample_buffer         214     64  0.334  0.005      0.683  0.033  0.104  1.084   2.242
u_detector              823    592  0.468  0.028      1.032  0.043  0.050  0.000   1.622
u_canceller             176    156  0.085  0.017      0.215  0.112  0.028  0.000   0.457
broadcast inputs        108    106  0.068  0.005      0.261  0.000  0.024  0.000   0.359
tick line                37      0  0.069  0.000      0.207  0.001  0.004  0.000   0.279
spares                    0      0  0.034  0.000      0.000  0.000  0.088  0.000   0.122
slot inputs              75     75  0.015  0.002      0.037  0.000  0.003  0.000   0.058
config                   57     57  0.006  0.000      0.017  0.000  0.000  0.000   0.023
reset                     1      0  0.002  0.000      0.005  0.000  0.000  0.000   0.007
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  5223   3576  3.391  0.148     10.263  2.152  0.914  4.472  21.340
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                       Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_cross_cov.u_macro.u_macro                    0      0                     0.020      0.000           0.044  2.301
u_product_lanes.g_lane[*].u_lane.part_low     96      0  1.000  0.261       0.146      0.609           0.682  1.437
u_product_lanes.g_lane[*].u_lane.acc         136      0  1.000  0.217       0.206      0.870           0.357  1.432
u_weight_engine.u_macro.u_macro                0      0                     0.017      0.000           0.004  1.172
u_product_lanes.g_lane[*].u_lane.part_high    96      0  1.000  0.240       0.145      0.607           0.398  1.150
u_product_lanes.g_lane[*].u_lane.product     128      0  1.000  0.266       0.184      0.814           0.104  1.103
u_product_lanes.g_lane[*].u_lane.b_q          64      0  1.000  0.275       0.111      0.424           0.162  0.697
u_product_lanes.g_lane[*].u_lane.a_q          64      0  1.000  0.265       0.100      0.417           0.175  0.692
u_sample_buffer.u_buffer0.u_macro              0      0                     0.016      0.000           0.034  0.592
u_sample_buffer.u_buffer1.u_macro              0      0                     0.021      0.000           0.022  0.585
u_cross_cov.wdata_q                           64      0  1.000  0.103       0.099      0.299           0.175  0.573
u_cross_cov.sum1                              64      0  1.000  0.054       0.099      0.269           0.094  0.462
u_cross_cov.sum0                              64      0  1.000  0.053       0.100      0.268           0.088  0.456
u_cross_cov.u_macro.rdata                     64      0  1.000  0.104       0.099      0.334           0.004  0.437
u_product_lanes.g_pair[*].delayed            256    256  0.062  0.002       0.030      0.275           0.035  0.340
u_product_lanes.g_pair[*].live               256    256  0.062  0.002       0.031      0.273           0.029  0.333
aux_pair                                      64     64  0.498  0.176       0.048      0.251           0.023  0.322
u_detector.sum_run                            44      0  1.000  0.040       0.082      0.180           0.032  0.295
u_weight_engine.step_imag                     45      0  1.000  0.003       0.066      0.190           0.002  0.259
u_weight_engine.step_real                     45      0  1.000  0.002       0.069      0.168           0.002  0.240
tick_line                                     31      0  1.000  0.124       0.058      0.179           0.002  0.239
u_sample_buffer.wdata1_q                      32      0  1.000  0.072       0.057      0.142           0.021  0.221
u_detector.scaled_noise                       37      0  1.000  0.002       0.060      0.147           0.010  0.217
u_canceller.g_part[*].correction              92     92  0.010  0.005       0.002      0.093           0.119  0.213
u_sample_buffer.wdata0_q                      32      0  1.000  0.072       0.051      0.140           0.021  0.213
u_weight_engine.u_macro.rdata                 32      0  1.000  0.028       0.048      0.158           0.000  0.207
u_sample_buffer.u_buffer0.rdata               32      0  1.000  0.025       0.061      0.129           0.009  0.199
u_weight_engine.old_weight                    32      0  1.000  0.002       0.062      0.134           0.001  0.197
u_sample_buffer.u_buffer1.rdata               32      0  1.000  0.024       0.062      0.131           0.000  0.193
u_weight_engine.wt_wdata                      32      0  1.000  0.001       0.056      0.136           0.000  0.193
u_weight_engine.g_fetch[*].rn_next           256    256  0.000  0.000       0.000      0.127           0.065  0.191
u_detector.noise_used                         30      0  1.000  0.000       0.046      0.136           0.004  0.186
u_detector.power                              32      0  1.000  0.002       0.048      0.127           0.010  0.184
u_cross_cov.g_aux[*].hold_imag               108    108  0.062  0.025       0.010      0.143           0.014  0.167
u_cross_cov.g_aux[*].hold_real               108    108  0.062  0.026       0.010      0.146           0.009  0.165
u_detector.noise_step                         28      0  1.000  0.002       0.042      0.116           0.006  0.164
sdfrbpq                                        0      0                     0.034      0.000           0.088  0.122
u_detector.beat_real                          17      0  1.000  0.025       0.027      0.068           0.007  0.103
u_detector.beat_imag                          17      0  1.000  0.025       0.028      0.069           0.007  0.103
u_detector.g_sum[*].sum                      352    352  0.008  0.002       0.005      0.082           0.013  0.101
==========================================  ====  =====  =====  =====  ==========  =========  ==============  =====
