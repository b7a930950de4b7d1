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
set resolution 0.08
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
