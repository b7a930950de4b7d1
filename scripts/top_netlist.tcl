# The top's netlist is written from its latest DEF, with the partition as a black box.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)
write_verilog $::env(NETLIST)
