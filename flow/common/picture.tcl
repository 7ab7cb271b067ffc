# Drawn by OpenROAD, which reads the DEF that the router wrote.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_def $::env(DEF_FILE)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
