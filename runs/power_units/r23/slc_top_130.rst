Power of slc_top_130 by unit
============================

Written by scripts/power_units.py from the sign-off run slc_top_130 (slc_top, core_clk at 7.692 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_aux_cov               761    686  0.729  0.003      1.948  0.655  0.196  0.858   4.389
u_frame_fifo           3612   3584  0.617  0.101      2.298  0.050  0.427  0.000   3.494
u_link_fifo            1198   1088  0.498  0.029      1.491  0.075  0.185  0.000   2.277
u_output_merge          902    804  0.318  0.006      0.755  0.069  0.366  0.000   1.514
u_aux_path              331    297  0.196  0.019      0.262  0.017  0.099  0.616   1.208
u_spine2                308    303  0.208  0.015      0.407  0.011  0.549  0.000   1.189
u_decoder               179     67  0.309  0.004      0.652  0.024  0.032  0.000   1.021
u_spine3                308    303  0.180  0.014      0.392  0.006  0.267  0.000   0.858
u_spine0                308    303  0.179  0.015      0.390  0.006  0.264  0.000   0.854
u_spine1                308    303  0.169  0.014      0.392  0.011  0.246  0.000   0.831
u_scheduler              86     44  0.129  0.002      0.235  0.006  0.005  0.000   0.377
spares                    0      0  0.190  0.000      0.000  0.000  0.150  0.000   0.340
partition clocks          0      0  0.296  0.000      0.000  0.000  0.000  0.000   0.296
u_config                254    243  0.059  0.006      0.089  0.000  0.002  0.000   0.156
reset stages             15      0  0.059  0.000      0.082  0.000  0.000  0.000   0.142
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  8570   8025  4.135  0.229      9.391  0.930  2.788  1.474  18.948
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                          Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_frame_fifo.g_bank[*].g_row[*].entry_data     3072   3072  0.005  0.002       0.049      1.977           0.346  2.373
u_aux_cov.u_covariance.u_macro                    0      0                     0.019      0.000           0.017  0.894
u_link_fifo.g_entry[*].entry_data              1024   1024  0.015  0.007       0.066      0.733           0.072  0.870
u_spine2.part_bc_aux                             64     64  0.498  0.175       0.081      0.282           0.491  0.853
u_output_merge.out_data                          64      0  1.000  0.100       0.148      0.366           0.220  0.734
u_link_fifo.beat                                 64      0  1.000  0.116       0.175      0.385           0.128  0.688
u_aux_path.u_buffer.u_macro                       0      0                     0.019      0.000           0.011  0.647
u_spine0.part_bc_aux                             64     64  0.498  0.175       0.063      0.268           0.240  0.572
u_spine3.part_bc_aux                             64     64  0.498  0.175       0.052      0.269           0.241  0.561
u_spine1.part_bc_aux                             64     64  0.498  0.175       0.047      0.266           0.244  0.557
u_decoder.write_data                             64      0  1.000  0.116       0.167      0.354           0.009  0.531
u_frame_fifo.g_bank[*].g_row[*].u_gate.u_gate     0      0                     0.351      0.000           0.011  0.459
u_aux_cov.u_covariance.rdata                     64      0  1.000  0.029       0.157      0.295           0.000  0.452
u_output_merge.g_row[*].row_data                804    804  0.017  0.008       0.030      0.205           0.188  0.423
u_frame_fifo.main_beats                         256    256  0.062  0.025       0.055      0.180           0.110  0.345
sdfrbpq                                           0      0                     0.190      0.000           0.150  0.340
u_link_fifo.held_data                            64     64  0.234  0.116       0.039      0.172           0.029  0.240
u_decoder.packet_noise                           30      0  1.000  0.117       0.084      0.154           0.002  0.240
u_aux_path.u_buffer.rdata                        32      0  1.000  0.022       0.093      0.145           0.001  0.239
u_aux_cov.u_real_mult.partial_low                24     24  0.373  0.146       0.018      0.076           0.116  0.210
u_aux_cov.imag_sum                               34     34  0.373  0.110       0.025      0.097           0.085  0.208
u_aux_cov.u_imag_mult.partial_low                24     24  0.373  0.140       0.017      0.074           0.114  0.205
u_aux_cov.ram_wdata                              64     64  0.373  0.028       0.047      0.120           0.021  0.188
u_aux_cov.u_imag_mult.partial_high               24     24  0.373  0.141       0.017      0.075           0.093  0.185
u_aux_cov.u_real_mult.partial_high               24     24  0.373  0.140       0.015      0.076           0.089  0.180
u_aux_cov.real_sum                               34     34  0.373  0.101       0.024      0.095           0.043  0.162
u_aux_path.ram_wdata                             32     32  0.124  0.044       0.010      0.051           0.093  0.154
u_aux_cov.u_real_mult.product                    32     32  0.373  0.140       0.020      0.098           0.015  0.133
u_aux_cov.u_imag_mult.product                    32     32  0.373  0.125       0.024      0.094           0.014  0.133
u_scheduler.stat_gap_count                       16      0  1.000  0.000       0.041      0.087           0.000  0.128
u_aux_cov.shared_y                               16     16  0.373  0.144       0.012      0.055           0.052  0.119
u_aux_cov.real_total                             32     32  0.373  0.030       0.024      0.061           0.030  0.115
u_aux_cov.imag_total                             32     32  0.373  0.026       0.023      0.062           0.028  0.113
u_link_fifo.g_entry[*].u_gate.u_gate              0      0                     0.076      0.000           0.005  0.108
u_spine2.part_mb_data                            64     64  0.062  0.025       0.007      0.041           0.057  0.105
u_output_merge.g_tag[*].tag_entry                12      0  1.000  0.001       0.035      0.063           0.004  0.102
u_aux_cov.imag_x                                 16     16  0.373  0.151       0.012      0.055           0.033  0.100
u_aux_cov.real_x                                 16     16  0.373  0.150       0.012      0.054           0.033  0.099
u_part1.core_clk                                  0      0                     0.097      0.000           0.000  0.097
u_part2.core_clk                                  0      0                     0.095      0.000           0.000  0.095
=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====

Each partition pin's toggles per core cycle, the mean of the four partitions, and the power of the four wires between the pins and the spine registers.

=============  ====  =======  =======  ==========
Pin            Bits  Toggles  Per bit  Wires (mW)
=============  ====  =======  =======  ==========
sch_slot          1   0.1244   0.1244      0.0008
sch_beam          3   0.1088   0.0363      0.0007
sch_frame         5   0.0150   0.0030      0.0001
sch_block         1   0.0002   0.0002      0.0000
sch_gap           1   0.0000   0.0000      0.0000
mb_valid          1   0.0001   0.0001      0.0000
mb_data          64   1.6193   0.0253      0.0293
bc_aux_valid      1   0.1244   0.1244      0.0027
bc_aux           64  11.2316   0.1755      0.1430
bc_r_valid        1   0.0005   0.0005      0.0000
bc_r_index        4   0.0041   0.0010      0.0000
bc_r_data        32   0.0296   0.0009      0.0002
bc_r_exp          6   0.0002   0.0000      0.0000
cfg_enable        8   0.0003   0.0000      0.0000
cfg_mu            4   0.0001   0.0000      0.0000
cfg_threshold    15   0.0000   0.0000      0.0000
cfg_noise        30   0.0002   0.0000      0.0000
po_valid          1   0.1243   0.1243      0.0013
po_data          64   1.6214   0.0253      0.0000
po_excised        1   0.0079   0.0079      0.0001
=============  ====  =======  =======  ==========

The spine registers of the four banks by group. D and Q are the toggles of each input and output per core cycle, Registers includes their clock tree share, and Logic and flow holds the cells that feed them.

==================  ====  =====  ======  ======  =========  ==============
Register            Bits  Clock  D       Q       Registers  Logic and flow
==================  ====  =====  ======  ======  =========  ==============
part_bc_aux          256  0.498  0.1767  0.1755      1.327           1.216
part_mb_data         256  0.062  0.0253  0.0253      0.191           0.107
po_data              256  0.062  0.0253  0.0253      0.226           0.001
part_sch_slot          4  1.000  0.1244  0.1244      0.058           0.004
part_bc_r_valid        4  1.000  0.0005  0.0005      0.058           0.000
part_bc_aux_valid      4  1.000  0.1244  0.1244      0.051           0.006
po_valid               4  1.000  0.1243  0.1243      0.043           0.001
part_sch_beam         12  0.062  0.0363  0.0363      0.009           0.008
part_sch_frame        20  0.062  0.0030  0.0030      0.010           0.001
part_bc_r_data       128  0.002  0.0009  0.0009      0.004           0.003
part_sch_gap           4  0.062  0.0001  0.0000      0.002           0.001
po_excised             4  0.062  0.0079  0.0079      0.003           0.000
part_mb_valid          4  0.062  0.0001  0.0001      0.002           0.000
part_bc_r_index       16  0.002  0.0010  0.0010      0.002           0.000
part_sch_block         4  0.062  0.0003  0.0002      0.002           0.000
part_cfg_noise       120  0.000  0.0000  0.0000      0.001           0.001
part_cfg_enable       32  0.000  0.0000  0.0000      0.001           0.000
part_bc_r_exp         24  0.002  0.0000  0.0000      0.001           0.000
part_cfg_mu           16  0.000  0.0000  0.0000      0.000           0.000
part_cfg_threshold    60  0.000  0.0000  0.0000      0.000           0.000
==================  ====  =====  ======  ======  =========  ==============
