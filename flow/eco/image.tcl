# Picture of the ECO's routed top
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(TOP_DEF)

# The supply mesh covers most of the die, so supply nets are hidden. Cells are drawn only where they
# span a few pixels, so the picture is taken large and scaled down afterwards.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_IMAGE)
