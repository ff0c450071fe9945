# Picture of the slice, drawn from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(SLICE_DEF)

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(SLICE_IMAGE)
