source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTER CHECK
# The router's checker runs again on the filled layout, fill and supply wires included.
drt::check_drc -output_file $::env(REPORTS)/9_final_drc.rpt

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog $final.v

# EXTRACTION AND TIMING
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
read_constraints
report_stage 9_final
report_corners 9_final
report_clock_arrivals 9_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/9_final.electrical.rpt

# TEST CONTROLS
# The paths from scan_en and test_mode at each corner, as layout times them (flow/top/load.tcl):
# the number of endpoints, those at the partitions' pins, and the worst slack with its endpoint.
# Flat timing's controls mode checks the same paths through the partitions' own cells.
set file [open $::env(REPORTS)/9_final.controls.txt w]
foreach corner $::env(CORNERS) {
  foreach port {scan_en test_mode} {
    foreach {side kind} {max setup min hold} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -scene $corner \
        -group_path_count 1000000 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $file "$corner $port $kind no endpoint"
        continue
      }
      set worst {}
      set pins 0
      foreach end $ends {
        if {[$end pin] ne "" && [get_property [[$end pin] instance] ref_name] eq $::env(PARTITION)} { incr pins }
        if {$worst eq {} || [$end slack] < [$worst slack]} { set worst $end }
      }
      puts $file [format "%s %s %s wns_ps %.1f endpoints %d partition_pins %d worst_at %s" $corner $port \
        $kind [expr {[$worst slack] * 1e12}] [llength $ends] $pins [get_full_name [$worst pin]]]
    }
  }
}
close $file
puts [exec cat $::env(REPORTS)/9_final.controls.txt]
