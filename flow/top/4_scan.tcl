source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of equal drive and threshold, which stores D
# and drives QN alike. The database swaps masters only between cells with the
# same pins, so each flop is made anew under its own name and in its own
# region. SE joins scan_en now, SI is stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set region [$inst getRegion]
  set keep [$inst isDoNotTouch]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  $scan_flop setDoNotTouch $keep
  incr swapped
}
puts "SCAN swapped $swapped flops"

# New flops need their supply pins joined to the grid.
global_connect

# Registers with an asynchronous reset have no scan twin and stay off the
# chains. They are named here so that the count is seen.
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "SCAN not on a chain: [$inst getName] ([$master getName])"
    incr kept
  }
}
puts "SCAN $kept registers stay off the chains"

write_db $::env(STAGE_OUTPUT)
report_stage 4_scan
