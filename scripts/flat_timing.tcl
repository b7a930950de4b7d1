# LIBRARIES
# One session a mode and corner. The partitions are read as their routed netlists, not as their
# views, so every path between the levels is timed through real cells and wires.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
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
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

set partitions [get_cells -filter "ref_name == $::env(PARTITION)"]
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode, then what the partition's own constraints set inside it:
# the derate of the typical-only SRAM views, and in func the BIST engines held idle. The mode
# controls times the paths from scan_en and test_mode as layout does at both levels: from the
# bist mode's budget, freed of case analysis, with 15 periods for setup and hold at the
# launching edge (doc/test.rst, Scan).
set ::clock_tree_built 1
set controls [get_ports {scan_en test_mode}]
if {$mode eq "controls"} {
  read_sdc constraints/$::env(DESIGN).bist.sdc
  unset_case_analysis $controls
  set_multicycle_path -setup 15 -from $controls
  set_multicycle_path -hold 14 -from $controls
} else {
  read_sdc constraints/$::env(DESIGN).$mode.sdc
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
if {$mode eq "func"} {
  foreach partition $partitions {
    set_case_analysis 1 [get_pins [get_full_name $partition]/u_bist.phase*/QN]
  }
}

# A tighter clock shows that the check can fail.
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
  create_clock -name clk -period $::env(FLAT_PERIOD) [get_ports clk]
  set_propagated_clock [get_clocks clk]
}

# TEST CONTROLS
# Every endpoint that each control reaches, the partitions' registers and clock gates included,
# with its worst path. A control that reaches no endpoint fails, as does any negative slack.
if {$mode eq "controls"} {
  set stem $::env(REPORTS)/flat_${mode}_$corner
  set file [open $stem.txt w]
  set failed 0
  foreach port {scan_en test_mode} {
    foreach {side kind} {max setup min hold} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $file "$mode $corner $port $kind no endpoint"
        set failed 1
        continue
      }
      set worst {}
      set inside 0
      foreach end $ends {
        if {[string first .u_part/ [get_full_name [$end pin]]] >= 0} { incr inside }
        if {$worst eq {} || [$end slack] < [$worst slack]} { set worst $end }
      }
      puts $file [format "%s %s %s %s wns_ps %.1f endpoints %d in_partitions %d worst_at %s" $mode \
        $corner $port $kind [expr {[$worst slack] * 1e12}] [llength $ends] $inside [get_full_name [$worst pin]]]
      if {[$worst slack] < 0} { set failed 1 }
    }
  }
  close $file
  report_checks -from $controls -path_delay max -group_path_count 5 -digits 1 > $stem.setup.rpt
  report_checks -from $controls -path_delay min -group_path_count 5 -digits 1 > $stem.hold.rpt
  puts [exec cat $stem.txt]
  if {$failed} {
    puts "FLAT TIMING FAILS in $mode at $corner"
    exit 1
  }
  exit 0
}

# REPORTS
set stem $::env(REPORTS)/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $stem.hold.rpt
set file [open $stem.txt w]
foreach {side kind} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $file [format "%s %s %s wns_ps %.1f tns_ps %.1f" $mode $corner $kind $worst $total]
}
close $file
puts [exec cat $stem.txt]

if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  puts "FLAT TIMING FAILS in $mode at $corner"
  exit 1
}
