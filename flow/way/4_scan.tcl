source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of equal drive and threshold. Both store D and drive QN alone, so the
# function is unchanged. The database swaps masters only between cells with the same pins, so each
# flop is made anew under its own name. Scan enables join scan_en now, scan inputs are stitched
# after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set keep [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $keep
  incr swapped
}
puts "SCAN swapped $swapped flops"

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left > 0} {
  error "$left flops have no scan twin"
}

global_connect
write_db $::env(STAGE_OUTPUT)
report_stage 4_scan
