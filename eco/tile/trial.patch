# Trial: two spare inverters of island 0 put in front of a pair-engine register, which keeps the function
net eco_trial_inverted
net eco_trial_restored
disconnect spare_i00_g00 A
connect spare_i00_g00 A @u_pair_engine.stage3_et_product\[6\]$_DFF_P_/D
connect spare_i00_g00 Y eco_trial_inverted
disconnect spare_i00_g01 A
connect spare_i00_g01 A eco_trial_inverted
connect spare_i00_g01 Y eco_trial_restored
disconnect u_pair_engine.stage3_et_product\[6\]$_DFF_P_ D
connect u_pair_engine.stage3_et_product\[6\]$_DFF_P_ D eco_trial_restored
