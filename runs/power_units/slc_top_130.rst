Power of slc_top_130 by unit
============================

Written by scripts/power_units.py from the sign-off run slc_top_130 (slc_top, core_clk at 7.692 ns). Power is in mW on the workload at the typical corner.

================  =========  =====  =====  =====  =========  =====  =====  =====  ======
Unit              Registers  Gated  Clock  Gates  Registers  Logic  Flow   SRAM   Total
================  =========  =====  =====  =====  =========  =====  =====  =====  ======
u_aux_cov               761    686  0.701  0.003      1.942  0.656  0.189  0.858   4.349
u_frame_fifo           3612   3584  0.519  0.101      2.300  0.051  0.402  0.000   3.372
u_link_fifo            1198   1088  0.665  0.029      1.486  0.078  0.200  0.000   2.458
u_spine2                308    303  0.210  0.014      0.458  0.060  1.039  0.000   1.781
u_output_merge          902    804  0.305  0.006      0.750  0.066  0.370  0.000   1.498
u_decoder               179      0  0.439  0.000      0.950  0.024  0.043  0.000   1.457
u_aux_path              331    297  0.209  0.019      0.293  0.020  0.182  0.616   1.339
u_spine0                308    303  0.208  0.015      0.426  0.024  0.561  0.000   1.234
u_spine3                308    303  0.196  0.014      0.428  0.024  0.559  0.000   1.221
u_spine1                308    303  0.219  0.015      0.453  0.041  0.263  0.000   0.991
u_scheduler              86      0  0.180  0.000      0.454  0.007  0.003  0.000   0.644
spares                    0      0  0.193  0.000      0.000  0.000  0.150  0.000   0.343
partition clocks          0      0  0.328  0.000      0.000  0.000  0.000  0.000   0.328
u_config                254    243  0.042  0.006      0.088  0.000  0.002  0.000   0.138
reset stages             15      0  0.049  0.000      0.083  0.000  0.001  0.000   0.132
unattributed              0      0  0.000  0.000      0.000  0.000  0.000  0.000   0.000
total                  8570   7914  4.463  0.222     10.111  1.050  3.965  1.475  21.285
================  =========  =====  =====  =====  =========  =====  =====  =====  ======

The forty register groups of most power follow. Clock is the share of cycles in which the group's clock pins rise, and Q the toggles of each output per core cycle.

=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====
Group                                          Bits  Gated  Clock  Q      Clock tree  Registers  Logic and flow  Total
=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====
u_frame_fifo.g_bank[*].g_row[*].entry_data     3072   3072  0.005  0.002       0.051      1.977           0.331  2.360
u_spine2.part_bc_aux                             64     64  0.498  0.175       0.066      0.335           1.029  1.431
u_spine0.part_bc_aux                             64     64  0.498  0.175       0.080      0.306           0.550  0.937
u_spine3.part_bc_aux                             64     64  0.498  0.175       0.064      0.307           0.544  0.915
u_aux_cov.u_covariance.u_macro                    0      0                     0.019      0.000           0.018  0.895
u_link_fifo.g_entry[*].entry_data              1024   1024  0.015  0.007       0.065      0.735           0.082  0.881
u_output_merge.out_data                          64      0  1.000  0.100       0.154      0.364           0.216  0.734
u_spine1.part_bc_aux                             64     64  0.498  0.175       0.103      0.326           0.285  0.714
u_link_fifo.beat                                 64      0  1.000  0.116       0.198      0.384           0.124  0.707
u_aux_path.u_buffer.u_macro                       0      0                     0.019      0.000           0.010  0.646
u_decoder.write_data                             64      0  1.000  0.116       0.191      0.346           0.012  0.549
u_aux_cov.u_covariance.rdata                     64      0  1.000  0.029       0.150      0.293           0.001  0.444
u_output_merge.g_row[*].row_data                804    804  0.017  0.008       0.030      0.204           0.193  0.427
u_frame_fifo.g_bank[*].g_row[*].u_gate.u_gate     0      0                     0.312      0.000           0.011  0.419
u_decoder.packet_head                            51      0  1.000  0.000       0.115      0.283           0.011  0.409
u_frame_fifo.main_beats                         256    256  0.062  0.025       0.061      0.182           0.100  0.343
sdfrbpq                                           0      0                     0.193      0.000           0.150  0.343
u_scheduler.gap_history                          44      0  1.000  0.000       0.087      0.223           0.001  0.311
u_link_fifo.g_entry[*].u_gate.u_gate              0      0                     0.237      0.000           0.006  0.270
u_aux_path.ram_wdata                             32     32  0.124  0.044       0.007      0.081           0.178  0.266
u_aux_path.u_buffer.rdata                        32      0  1.000  0.022       0.097      0.145           0.000  0.242
u_link_fifo.held_data                            64     64  0.234  0.116       0.036      0.167           0.037  0.240
u_decoder.packet_noise                           30      0  1.000  0.117       0.065      0.153           0.005  0.223
u_aux_cov.u_real_mult.partial_low                24     24  0.373  0.146       0.015      0.076           0.114  0.206
u_aux_cov.imag_sum                               34     34  0.373  0.110       0.023      0.097           0.082  0.202
u_aux_cov.u_imag_mult.partial_low                24     24  0.373  0.140       0.015      0.074           0.110  0.199
u_aux_cov.ram_wdata                              64     64  0.373  0.028       0.041      0.120           0.020  0.181
u_aux_cov.u_real_mult.partial_high               24     24  0.373  0.140       0.015      0.075           0.089  0.180
u_aux_cov.u_imag_mult.partial_high               24     24  0.373  0.141       0.014      0.075           0.089  0.178
u_aux_cov.real_sum                               34     34  0.373  0.101       0.023      0.094           0.043  0.160
u_aux_cov.u_real_mult.product                    32     32  0.373  0.140       0.020      0.098           0.015  0.134
u_aux_cov.shared_y                               16     16  0.373  0.144       0.014      0.057           0.057  0.128
u_aux_cov.u_imag_mult.product                    32     32  0.373  0.125       0.019      0.093           0.014  0.126
u_scheduler.stat_gap_count                       16      0  1.000  0.000       0.031      0.086           0.000  0.117
u_aux_cov.real_total                             32     32  0.373  0.030       0.022      0.061           0.030  0.112
u_decoder.number                                 16      0  1.000  0.001       0.033      0.072           0.007  0.111
u_aux_cov.imag_total                             32     32  0.373  0.026       0.020      0.061           0.028  0.110
u_spine2.part_mb_data                            64     64  0.062  0.025       0.007      0.040           0.060  0.108
u_aux_cov.imag_x                                 16     16  0.373  0.151       0.012      0.058           0.033  0.102
u_part0.core_clk                                  0      0                     0.100      0.000           0.000  0.100
=============================================  ====  =====  =====  =====  ==========  =========  ==============  =====

Each partition pin's toggles per core cycle, the mean of the four partitions, and the power of the four wires between the pins and the spine registers.

=============  ====  =======  =======  ==========
Pin            Bits  Toggles  Per bit  Wires (mW)
=============  ====  =======  =======  ==========
sch_slot          1   0.1244   0.1244      0.0020
sch_beam          3   0.1088   0.0363      0.0017
sch_frame         5   0.0150   0.0030      0.0002
sch_block         1   0.0002   0.0002      0.0000
sch_gap           1   0.0000   0.0000      0.0000
mb_valid          1   0.0001   0.0001      0.0000
mb_data          64   1.6193   0.0253      0.0373
bc_aux_valid      1   0.1244   0.1244      0.0035
bc_aux           64  11.2316   0.1755      0.2548
bc_r_valid        1   0.0005   0.0005      0.0000
bc_r_index        4   0.0041   0.0010      0.0001
bc_r_data        32   0.0296   0.0009      0.0004
bc_r_exp          6   0.0002   0.0000      0.0000
cfg_enable        8   0.0003   0.0000      0.0000
cfg_mu            4   0.0001   0.0000      0.0000
cfg_threshold    15   0.0000   0.0000      0.0000
cfg_noise        30   0.0002   0.0000      0.0000
po_valid          1   0.1243   0.1243      0.0000
po_data          64   1.6214   0.0253      0.0060
po_excised        1   0.0079   0.0079      0.0000
=============  ====  =======  =======  ==========

The spine registers of the four banks by group. D and Q are the toggles of each input and output per core cycle, Registers includes their clock tree share, and Logic and flow holds the cells that feed them.

==================  ====  =====  ======  ======  =========  ==============
Register            Bits  Clock  D       Q       Registers  Logic and flow
==================  ====  =====  ======  ======  =========  ==============
part_bc_aux          256  0.498  0.3511  0.1755      1.588           2.408
part_mb_data         256  0.062  0.0253  0.0253      0.192           0.117
po_data              256  0.062  0.0253  0.0253      0.221           0.008
part_sch_slot          4  1.000  0.1244  0.1244      0.071           0.005
part_bc_r_valid        4  1.000  0.0005  0.0005      0.056           0.001
part_bc_aux_valid      4  1.000  0.1244  0.1244      0.049           0.007
po_valid               4  1.000  0.1243  0.1243      0.045           0.001
part_sch_beam         12  0.062  0.0363  0.0363      0.010           0.009
part_sch_frame        20  0.062  0.0030  0.0030      0.010           0.001
part_bc_r_data       128  0.002  0.0009  0.0009      0.004           0.003
po_excised             4  0.062  0.0079  0.0079      0.003           0.000
part_bc_r_index       16  0.002  0.0010  0.0010      0.002           0.000
part_sch_gap           4  0.062  0.0001  0.0000      0.002           0.000
part_sch_block         4  0.062  0.0003  0.0002      0.002           0.000
part_mb_valid          4  0.062  0.0001  0.0001      0.002           0.000
part_cfg_enable       32  0.000  0.0000  0.0000      0.001           0.000
part_bc_r_exp         24  0.002  0.0000  0.0000      0.001           0.000
part_cfg_mu           16  0.000  0.0000  0.0000      0.001           0.000
part_cfg_noise       120  0.000  0.0000  0.0000      0.000           0.000
part_cfg_threshold    60  0.000  0.0000  0.0000      0.000           0.000
==================  ====  =====  ======  ======  =========  ==============
