# Trial: two spare inverters of island 13 put in front of a result capture register, which keeps the function
net eco_trial_inverted
net eco_trial_restored
disconnect spare_i13_g00 A
connect spare_i13_g00 A @u_result.g_capture\[10\].mass\[5\]$_DFF_P_/D
connect spare_i13_g00 Y eco_trial_inverted
disconnect spare_i13_g01 A
connect spare_i13_g01 A eco_trial_inverted
connect spare_i13_g01 Y eco_trial_restored
disconnect u_result.g_capture\[10\].mass\[5\]$_DFF_P_ D
connect u_result.g_capture\[10\].mass\[5\]$_DFF_P_ D eco_trial_restored
