# layout picture of a placed or routed DEF

foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/asap7_tech_1x_*.lef] [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef] \
    $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.25 $::env(PICTURE)
