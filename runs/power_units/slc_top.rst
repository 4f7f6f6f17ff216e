Power of slc_top by unit
========================

Written by scripts/power_units.py from the sign-off run slc_top (slc_top, core_clk at 8.695 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_aux_cov               761    686  0.621  0.003      1.719  0.580  0.167  0.760   3.850
u_frame_fifo           3612   3584  0.459  0.089      2.036  0.045  0.355  0.000   2.985
u_link_fifo            1198   1088  0.624  0.029      1.325  0.069  0.177  0.000   2.225
u_spine2                308    303  0.185  0.012      0.406  0.053  0.920  0.000   1.576
u_output_merge          902    804  0.270  0.006      0.663  0.058  0.328  0.000   1.325
u_decoder               179      0  0.389  0.000      0.840  0.022  0.038  0.000   1.289
u_aux_path              331    297  0.185  0.017      0.259  0.017  0.161  0.546   1.185
u_spine0                308    303  0.184  0.013      0.377  0.021  0.497  0.000   1.092
u_spine3                308    303  0.173  0.012      0.379  0.021  0.495  0.000   1.081
u_spine1                308    303  0.194  0.013      0.401  0.037  0.233  0.000   0.877
u_scheduler              86      0  0.159  0.000      0.402  0.007  0.002  0.000   0.570
spares                    0      0  0.171  0.000      0.000  0.000  0.133  0.000   0.303
partition clocks          0      0  0.290  0.000      0.000  0.000  0.000  0.000   0.290
u_config                254    243  0.037  0.005      0.078  0.000  0.002  0.000   0.122
reset stages             15      0  0.044  0.000      0.074  0.000  0.001  0.000   0.119
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  8570   7914  3.986  0.200      8.959  0.930  3.509  1.305  18.889
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                          Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_frame_fifo.g_bank[*].g_row[*].entry_data     3072   3072  0.005  0.002       0.046      1.751           0.293  2.090
u_spine2.part_bc_aux                             64     64  0.498  0.176       0.059      0.297           0.911  1.266
u_spine0.part_bc_aux                             64     64  0.498  0.176       0.071      0.271           0.487  0.829
u_spine3.part_bc_aux                             64     64  0.498  0.176       0.056      0.272           0.482  0.810
u_aux_cov.u_covariance.u_macro                    0      0                     0.017      0.000           0.016  0.792
u_link_fifo.g_entry[*].entry_data              1024   1024  0.015  0.007       0.057      0.651           0.073  0.781
u_output_merge.out_data                          64      0  1.000  0.100       0.136      0.322           0.192  0.649
u_spine1.part_bc_aux                             64     64  0.498  0.176       0.091      0.289           0.252  0.632
u_link_fifo.beat                                 64      0  1.000  0.116       0.175      0.340           0.110  0.625
u_aux_path.u_buffer.u_macro                       0      0                     0.017      0.000           0.009  0.572
u_decoder.write_data                             64      0  1.000  0.116       0.169      0.306           0.011  0.486
u_aux_cov.u_covariance.rdata                     64      0  1.000  0.029       0.133      0.259           0.001  0.393
u_output_merge.g_row[*].row_data                804    804  0.017  0.008       0.026      0.181           0.170  0.378
u_frame_fifo.g_bank[*].g_row[*].u_gate.u_gate     0      0                     0.276      0.000           0.010  0.370
u_decoder.packet_head                            51      0  1.000  0.000       0.101      0.250           0.010  0.362
u_frame_fifo.main_beats                         256    256  0.062  0.025       0.054      0.161           0.089  0.304
sdfrbpq                                           0      0                     0.171      0.000           0.133  0.303
u_scheduler.gap_history                          44      0  1.000  0.000       0.077      0.198           0.001  0.275
u_link_fifo.g_entry[*].u_gate.u_gate              0      0                     0.237      0.000           0.005  0.269
u_aux_path.ram_wdata                             32     32  0.124  0.044       0.006      0.072           0.157  0.236
u_aux_path.u_buffer.rdata                        32      0  1.000  0.022       0.086      0.128           0.000  0.214
u_link_fifo.held_data                            64     64  0.234  0.116       0.032      0.148           0.033  0.212
u_decoder.packet_noise                           30      0  1.000  0.117       0.058      0.136           0.004  0.198
u_aux_cov.u_real_mult.partial_low                24     24  0.374  0.146       0.014      0.068           0.101  0.182
u_aux_cov.imag_sum                               34     34  0.374  0.110       0.021      0.086           0.073  0.179
u_aux_cov.u_imag_mult.partial_low                24     24  0.374  0.140       0.014      0.065           0.097  0.176
u_aux_cov.ram_wdata                              64     64  0.374  0.028       0.036      0.106           0.018  0.160
u_aux_cov.u_real_mult.partial_high               24     24  0.374  0.140       0.013      0.066           0.079  0.159
u_aux_cov.u_imag_mult.partial_high               24     24  0.374  0.141       0.013      0.066           0.078  0.157
u_aux_cov.real_sum                               34     34  0.374  0.101       0.020      0.083           0.038  0.142
u_aux_cov.u_real_mult.product                    32     32  0.374  0.140       0.018      0.087           0.014  0.119
u_aux_cov.shared_y                               16     16  0.374  0.144       0.012      0.050           0.051  0.113
u_aux_cov.u_imag_mult.product                    32     32  0.374  0.125       0.017      0.082           0.013  0.112
u_scheduler.stat_gap_count                       16      0  1.000  0.000       0.027      0.076           0.000  0.103
u_aux_cov.real_total                             32     32  0.374  0.030       0.019      0.054           0.026  0.099
u_decoder.number                                 16      0  1.000  0.001       0.029      0.064           0.006  0.099
u_aux_cov.imag_total                             32     32  0.374  0.026       0.018      0.054           0.025  0.097
u_spine2.part_mb_data                            64     64  0.062  0.025       0.006      0.036           0.053  0.095
u_aux_cov.imag_x                                 16     16  0.374  0.151       0.011      0.051           0.029  0.091
u_part0.core_clk                                  0      0                     0.088      0.000           0.000  0.088
=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====

Each partition pin's toggles per core cycle, the mean of the four partitions, and the power of the four wires between the pins and the spine registers.

=============  ====  =======  =======  ==========
Pin            Bits  Toggles  Per bit  Wires (mW)
=============  ====  =======  =======  ==========
sch_slot          1   0.1245   0.1245      0.0018
sch_beam          3   0.1089   0.0363      0.0015
sch_frame         5   0.0150   0.0030      0.0002
sch_block         1   0.0002   0.0002      0.0000
sch_gap           1   0.0000   0.0000      0.0000
mb_valid          1   0.0001   0.0001      0.0000
mb_data          64   1.6202   0.0253      0.0330
bc_aux_valid      1   0.1245   0.1245      0.0031
bc_aux           64  11.2378   0.1756      0.2256
bc_r_valid        1   0.0005   0.0005      0.0000
bc_r_index        4   0.0041   0.0010      0.0001
bc_r_data        32   0.0297   0.0009      0.0004
bc_r_exp          6   0.0002   0.0000      0.0000
cfg_enable        8   0.0003   0.0000      0.0000
cfg_mu            4   0.0001   0.0000      0.0000
cfg_threshold    15   0.0000   0.0000      0.0000
cfg_noise        30   0.0002   0.0000      0.0000
po_valid          1   0.1244   0.1244      0.0000
po_data          64   1.6223   0.0253      0.0053
po_excised        1   0.0079   0.0079      0.0000
=============  ====  =======  =======  ==========

The spine registers of the four banks by group. D and Q are the toggles of each input and output per core cycle, Registers includes their clock tree share, and Logic and flow holds the cells that feed them.

==================  ====  =====  ======  ======  =========  ==============
Register            Bits  Clock  D       Q       Registers  Logic and flow
==================  ====  =====  ======  ======  =========  ==============
part_bc_aux          256  0.498  0.3513  0.1756      1.406           2.132
part_mb_data         256  0.062  0.0253  0.0253      0.170           0.104
po_data              256  0.062  0.0253  0.0253      0.196           0.007
part_sch_slot          4  1.000  0.1245  0.1245      0.063           0.005
part_bc_r_valid        4  1.000  0.0005  0.0005      0.050           0.001
part_bc_aux_valid      4  1.000  0.1245  0.1245      0.043           0.006
po_valid               4  1.000  0.1244  0.1244      0.040           0.000
part_sch_beam         12  0.062  0.0363  0.0363      0.009           0.008
part_sch_frame        20  0.062  0.0030  0.0030      0.009           0.001
part_bc_r_data       128  0.002  0.0009  0.0009      0.003           0.003
po_excised             4  0.062  0.0079  0.0079      0.003           0.000
part_bc_r_index       16  0.002  0.0010  0.0010      0.002           0.000
part_sch_gap           4  0.062  0.0001  0.0000      0.002           0.000
part_sch_block         4  0.062  0.0003  0.0002      0.002           0.000
part_mb_valid          4  0.062  0.0001  0.0001      0.002           0.000
part_cfg_enable       32  0.000  0.0000  0.0000      0.001           0.000
part_bc_r_exp         24  0.002  0.0000  0.0000      0.000           0.000
part_cfg_mu           16  0.000  0.0000  0.0000      0.001           0.000
part_cfg_noise       120  0.000  0.0000  0.0000      0.000           0.000
part_cfg_threshold    60  0.000  0.0000  0.0000      0.000           0.000
==================  ====  =====  ======  ======  =========  ==============
