Power of slc_top by unit
========================

Written by scripts/power_units.py from the sign-off run slc_top (slc_top, core_clk at 8.695 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_aux_cov               761    686  0.645  0.003      1.724  0.580  0.174  0.759   3.885
u_frame_fifo           3612   3584  0.546  0.089      2.034  0.044  0.378  0.000   3.092
u_link_fifo            1198   1088  0.460  0.029      1.330  0.066  0.163  0.000   2.048
u_output_merge          902    804  0.281  0.006      0.668  0.061  0.324  0.000   1.340
u_aux_path              331    297  0.173  0.017      0.231  0.015  0.088  0.546   1.069
u_spine2                308    303  0.184  0.013      0.360  0.010  0.486  0.000   1.053
u_decoder               179     67  0.274  0.003      0.577  0.021  0.028  0.000   0.903
u_spine3                308    303  0.159  0.013      0.347  0.005  0.237  0.000   0.760
u_spine0                308    303  0.159  0.013      0.345  0.005  0.234  0.000   0.755
u_spine1                308    303  0.149  0.012      0.347  0.010  0.218  0.000   0.735
u_scheduler              86     44  0.114  0.002      0.208  0.006  0.004  0.000   0.334
spares                    0      0  0.168  0.000      0.000  0.000  0.133  0.000   0.301
partition clocks          0      0  0.262  0.000      0.000  0.000  0.000  0.000   0.262
u_config                254    243  0.053  0.005      0.079  0.000  0.002  0.000   0.138
reset stages             15      0  0.054  0.000      0.074  0.000  0.000  0.000   0.128
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  8570   8025  3.680  0.205      8.323  0.823  2.468  1.305  16.804
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                          Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_frame_fifo.g_bank[*].g_row[*].entry_data     3072   3072  0.005  0.002       0.044      1.751           0.307  2.101
u_aux_cov.u_covariance.u_macro                    0      0                     0.017      0.000           0.015  0.791
u_link_fifo.g_entry[*].entry_data              1024   1024  0.015  0.007       0.058      0.649           0.064  0.771
u_spine2.part_bc_aux                             64     64  0.498  0.176       0.071      0.249           0.435  0.755
u_output_merge.out_data                          64      0  1.000  0.100       0.131      0.324           0.195  0.650
u_link_fifo.beat                                 64      0  1.000  0.116       0.155      0.340           0.113  0.608
u_aux_path.u_buffer.u_macro                       0      0                     0.017      0.000           0.010  0.572
u_spine0.part_bc_aux                             64     64  0.498  0.176       0.056      0.238           0.213  0.506
u_spine3.part_bc_aux                             64     64  0.498  0.176       0.046      0.238           0.213  0.497
u_spine1.part_bc_aux                             64     64  0.498  0.176       0.041      0.236           0.216  0.493
u_decoder.write_data                             64      0  1.000  0.116       0.148      0.313           0.008  0.470
u_frame_fifo.g_bank[*].g_row[*].u_gate.u_gate     0      0                     0.310      0.000           0.010  0.406
u_aux_cov.u_covariance.rdata                     64      0  1.000  0.029       0.139      0.261           0.000  0.400
u_output_merge.g_row[*].row_data                804    804  0.017  0.008       0.026      0.181           0.167  0.374
u_frame_fifo.main_beats                         256    256  0.062  0.025       0.049      0.159           0.097  0.306
sdfrbpq                                           0      0                     0.168      0.000           0.133  0.301
u_link_fifo.held_data                            64     64  0.234  0.116       0.035      0.152           0.026  0.213
u_decoder.packet_noise                           30      0  1.000  0.117       0.074      0.136           0.002  0.212
u_aux_path.u_buffer.rdata                        32      0  1.000  0.022       0.082      0.129           0.001  0.211
u_aux_cov.u_real_mult.partial_low                24     24  0.374  0.146       0.016      0.068           0.103  0.186
u_aux_cov.imag_sum                               34     34  0.374  0.110       0.022      0.086           0.075  0.184
u_aux_cov.u_imag_mult.partial_low                24     24  0.374  0.140       0.015      0.066           0.101  0.182
u_aux_cov.ram_wdata                              64     64  0.374  0.028       0.042      0.106           0.019  0.166
u_aux_cov.u_imag_mult.partial_high               24     24  0.374  0.141       0.015      0.067           0.082  0.164
u_aux_cov.u_real_mult.partial_high               24     24  0.374  0.140       0.013      0.067           0.079  0.159
u_aux_cov.real_sum                               34     34  0.374  0.101       0.022      0.084           0.038  0.143
u_aux_path.ram_wdata                             32     32  0.124  0.044       0.009      0.045           0.082  0.136
u_aux_cov.u_real_mult.product                    32     32  0.374  0.140       0.018      0.087           0.013  0.118
u_aux_cov.u_imag_mult.product                    32     32  0.374  0.125       0.021      0.083           0.013  0.118
u_scheduler.stat_gap_count                       16      0  1.000  0.000       0.036      0.077           0.000  0.113
u_link_fifo.g_entry[*].u_gate.u_gate              0      0                     0.076      0.000           0.005  0.107
u_aux_cov.shared_y                               16     16  0.374  0.144       0.011      0.049           0.046  0.106
u_aux_cov.real_total                             32     32  0.374  0.030       0.022      0.054           0.026  0.102
u_aux_cov.imag_total                             32     32  0.374  0.026       0.020      0.055           0.025  0.100
u_spine2.part_mb_data                            64     64  0.062  0.025       0.006      0.037           0.051  0.093
u_output_merge.g_tag[*].tag_entry                12      0  1.000  0.001       0.031      0.056           0.004  0.091
u_aux_cov.imag_x                                 16     16  0.374  0.151       0.010      0.049           0.029  0.088
u_aux_cov.real_x                                 16     16  0.374  0.150       0.011      0.048           0.029  0.088
u_part1.core_clk                                  0      0                     0.085      0.000           0.000  0.085
u_part2.core_clk                                  0      0                     0.084      0.000           0.000  0.084
=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====

Each partition pin's toggles per core cycle, the mean of the four partitions, and the power of the four wires between the pins and the spine registers.

=============  ====  =======  =======  ==========
Pin            Bits  Toggles  Per bit  Wires (mW)
=============  ====  =======  =======  ==========
sch_slot          1   0.1245   0.1245      0.0007
sch_beam          3   0.1089   0.0363      0.0006
sch_frame         5   0.0150   0.0030      0.0001
sch_block         1   0.0002   0.0002      0.0000
sch_gap           1   0.0000   0.0000      0.0000
mb_valid          1   0.0001   0.0001      0.0000
mb_data          64   1.6202   0.0253      0.0260
bc_aux_valid      1   0.1245   0.1245      0.0024
bc_aux           64  11.2378   0.1756      0.1266
bc_r_valid        1   0.0005   0.0005      0.0000
bc_r_index        4   0.0041   0.0010      0.0000
bc_r_data        32   0.0297   0.0009      0.0002
bc_r_exp          6   0.0002   0.0000      0.0000
cfg_enable        8   0.0003   0.0000      0.0000
cfg_mu            4   0.0001   0.0000      0.0000
cfg_threshold    15   0.0000   0.0000      0.0000
cfg_noise        30   0.0002   0.0000      0.0000
po_valid          1   0.1244   0.1244      0.0012
po_data          64   1.6223   0.0253      0.0000
po_excised        1   0.0079   0.0079      0.0001
=============  ====  =======  =======  ==========

The spine registers of the four banks by group. D and Q are the toggles of each input and output per core cycle, Registers includes their clock tree share, and Logic and flow holds the cells that feed them.

==================  ====  =====  ======  ======  =========  ==============
Register            Bits  Clock  D       Q       Registers  Logic and flow
==================  ====  =====  ======  ======  =========  ==============
part_bc_aux          256  0.498  0.1768  0.1756      1.175           1.076
part_mb_data         256  0.062  0.0253  0.0253      0.169           0.094
po_data              256  0.062  0.0253  0.0253      0.200           0.001
part_sch_slot          4  1.000  0.1245  0.1245      0.051           0.003
part_bc_r_valid        4  1.000  0.0005  0.0005      0.052           0.000
part_bc_aux_valid      4  1.000  0.1245  0.1245      0.045           0.005
po_valid               4  1.000  0.1244  0.1244      0.038           0.001
part_sch_beam         12  0.062  0.0363  0.0363      0.008           0.007
part_sch_frame        20  0.062  0.0030  0.0030      0.009           0.001
part_bc_r_data       128  0.002  0.0009  0.0009      0.004           0.003
part_sch_gap           4  0.062  0.0001  0.0000      0.002           0.001
po_excised             4  0.062  0.0079  0.0079      0.003           0.000
part_mb_valid          4  0.062  0.0001  0.0001      0.002           0.000
part_bc_r_index       16  0.002  0.0010  0.0010      0.001           0.000
part_sch_block         4  0.062  0.0003  0.0002      0.002           0.000
part_cfg_noise       120  0.000  0.0000  0.0000      0.001           0.001
part_cfg_enable       32  0.000  0.0000  0.0000      0.001           0.000
part_bc_r_exp         24  0.002  0.0000  0.0000      0.000           0.000
part_cfg_mu           16  0.000  0.0000  0.0000      0.000           0.000
part_cfg_threshold    60  0.000  0.0000  0.0000      0.000           0.000
==================  ====  =====  ======  ======  =========  ==============
