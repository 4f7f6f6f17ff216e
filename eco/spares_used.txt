# Spares used by the release 2.2 ECO, written by scripts/eco_spares.py
# from bypass.txt on the final partition, bound 320 um
# name master cluster x y pin=net ...
spare_c07_nand2_1_0 sg13g2_nand2_1 07 426240 461160 A=u_weight_engine.mu_copy\[0\] B=u_weight_engine.mu_copy\[1\] Y=eco_mu_low_n
spare_c07_a21oi_1_0 sg13g2_a21oi_1 07 417600 461160 A1=u_weight_engine.mu_copy\[2\] A2=u_weight_engine.mu_copy\[3\] B1=spare_c07_lo_1 Y=eco_mu_high_n
spare_c07_nor2_1_0 sg13g2_nor2_1 07 428160 461160 A=eco_mu_low_n B=eco_mu_high_n Y=eco_bypass
spare_c08_nor2_1_0 sg13g2_nor2_1 08 710400 461160 A=net31418 B=eco_bypass Y=eco_start
spare_c08_inv_1_0 sg13g2_inv_1 08 721920 461160 A=eco_start Y=eco_start_n
spare_c08_sdfrbpq_1_0 sg13g2_sdfrbpq_1 08 695040 457380 CLK=clknet_leaf_84_core_clk D=eco_bypass Q=eco_out_bypass RESET_B=spare_c08_hi_0 SCD=eco_out_bypass SCE=_20163_
spare_c08_or2_1_0 sg13g2_or2_1 08 697440 461160 A=_20335_ B=eco_out_bypass X=eco_flag_n
