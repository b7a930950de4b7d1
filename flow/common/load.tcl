# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

set corner $::env(CORNER)
foreach vt {R L} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_INPUT)
}

read_sdc $::env(SDC)
# Layout keeps scan shift and test mode free, so that shift paths get hold repair and scan_en gets a
# buffer tree. Sign-off holds them in each mode. They only change between cycles of the 10 ns test
# clock, at least 10 ns ahead of an edge (doc/test.rst), so their paths get 15 functional periods
# here in place of one. That holds for scan_en into the macro clock gates' enables too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 15 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 14 -from [get_ports {scan_en test_mode}]

source $platform/setRC.tcl

# Flops without a scan twin, clock gates and latches are kept out of repair as they were out of synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* ICG* DHL* DLL*}
