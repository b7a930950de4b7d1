# LIBRARIES
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)

foreach vt {R L} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $::env(PARTITION_LIB)

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_INPUT)
}

read_sdc $::env(SDC)
# Scan shift and test mode stay free in layout, so that shift paths get hold
# repair and scan_en gets a buffer tree. Sign-off holds them in each mode.
# They change at least 10 ns ahead of the edge that takes them (doc/test.rst),
# so their paths, into the partitions' pins included, get 15 functional
# periods for setup and are held at the launching edge, as in the partition.
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 15 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 14 -from [get_ports {scan_en test_mode}]

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* ICG* DHL* DLL*}

if {[llength [[ord::get_db_block] getRows]] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(LAYER_ADJUSTMENT)
}

# Settings of the router's own, from the tool include when it names a file.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# PARTITIONS
# Ways are found by master and numbered by the last index in their names.
proc partitions {} {
  set ways {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      regexp {(\d+)[^0-9]*$} [$inst getName] -> index
      lappend ways [list $index $inst]
    }
  }
  lsort -integer -index 0 $ways
}
