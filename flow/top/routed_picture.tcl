set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# Signal wires on M4 to M7 show the spine's routing. Supplies, fill and the lower layers would hide
# it at this scale.
set width 4000
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PNG)
