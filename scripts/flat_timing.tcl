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
# the derate of the typical-only SRAM views, and in func the BIST engines held idle.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc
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
