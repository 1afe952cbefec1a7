set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$level eq "mti_top"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_lef $::env(BLOCK_VIEW_DIR)/mti_tile.lef
}
set stage 5_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_def $build/$stage.def

# cells and pins, without the supply straps and rails
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE)
