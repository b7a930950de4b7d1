set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# Metal hides the spine's cells at this scale, so only outlines are drawn.
save_image -width 4000 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  $::env(PNG)
