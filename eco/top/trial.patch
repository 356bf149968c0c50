# Trial: two spare inverters of island 11 put in front of a result register, which keeps the function
net eco_trial_inverted
net eco_trial_restored
disconnect spare_i11_g00 A
connect spare_i11_g00 A @u_result.factor_active\[269\]$_SDFF_PP0_/D
connect spare_i11_g00 Y eco_trial_inverted
disconnect spare_i11_g01 A
connect spare_i11_g01 A eco_trial_inverted
connect spare_i11_g01 Y eco_trial_restored
disconnect u_result.factor_active\[269\]$_SDFF_PP0_ D
connect u_result.factor_active\[269\]$_SDFF_PP0_ D eco_trial_restored
