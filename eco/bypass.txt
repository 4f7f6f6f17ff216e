# Release 2.2 bypass: cells taken from the spares and pins moved to new nets
# cell ROLE KIND near=INSTANCE,... PIN=NET ...   (inputs not listed stay on their ties)
# move INSTANCE PIN NET
cell decode_low nand2_1 near=u_weight_engine.mu_copy\[0\]$_DFFE_PP_,u_weight_engine.mu_copy\[1\]$_DFFE_PP_ A=u_weight_engine.mu_copy\[0\] B=u_weight_engine.mu_copy\[1\] Y=eco_mu_low_n
cell decode_high a21oi_1 near=u_weight_engine.mu_copy\[2\]$_DFFE_PP_,u_weight_engine.mu_copy\[3\]$_DFFE_PP_ A1=u_weight_engine.mu_copy\[2\] A2=u_weight_engine.mu_copy\[3\] Y=eco_mu_high_n
cell decode nor2_1 near=u_weight_engine.mu_copy\[0\]$_DFFE_PP_,u_weight_engine.mu_copy\[1\]$_DFFE_PP_,u_weight_engine.mu_copy\[2\]$_DFFE_PP_,u_weight_engine.mu_copy\[3\]$_DFFE_PP_ A=eco_mu_low_n B=eco_mu_high_n Y=eco_bypass
cell start_gate nor2_1 near=fanout31308,load_slew31423,_40659_ A=net31418 B=eco_bypass Y=eco_start
cell start_inv inv_1 near=load_slew31423,_40659_ A=eco_start Y=eco_start_n
cell out_bypass sdfrbpq_1 near=_40605_,_40606_ D=eco_bypass SCD=eco_out_bypass SCE=_20163_ Q=eco_out_bypass
cell flag_gate or2_1 near=_40605_,_40606_ A=_20335_ B=eco_out_bypass X=eco_flag_n
move fanout31308 A eco_start
move load_slew31423 A eco_start_n
move _40659_ A1 eco_start_n
move _40606_ A_N eco_flag_n
