source [file dirname [info script]]/spare_check.tcl

# STAGE REPORTS
# From the stage that creates the spare cells on (SPARE_RECORD set), each stage first compares the
# spares with their record, and a difference fails the stage.
proc report_stage {stage} {
  if {[info exists ::env(SPARE_RECORD)]} {
    check_spares
  }
  set reports $::env(REPORTS)
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set used 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
    incr count
  }
  set file [open $reports/$stage.summary.txt w]
  puts $file [format "instances %d" $count]
  puts $file [format "core_um2 %.1f" $core_area]
  puts $file [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
  puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $file [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
  close $file
  puts [exec cat $reports/$stage.summary.txt]
}
