# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
