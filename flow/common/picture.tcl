set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Power straps hide the cells at this scale, so they are left out.
save_image -resolution 0.08 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
