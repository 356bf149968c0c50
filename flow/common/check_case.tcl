# Supply and macro check on a small case

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_64x21.lef
read_def $::env(CASE_DEF)
source $::env(FLOW_DIR)/common/database.tcl
check_supplies_and_macros
