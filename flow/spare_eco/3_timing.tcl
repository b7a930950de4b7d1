# LIBRARIES
# The patched layout is a DEF, so the corners are loaded here as flow/way/corners.tcl loads them.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach vt {R L} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                        OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_def $::env(STAGE_INPUT)
source $platform/setRC.tcl

# EXTRACTION
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(STAGE_INPUT)].spef
write_spef $spef
read_spef $spef
read_sdc $::env(SPARE_ECO_SDC)

# CHANGED NETS
# Setup and hold slack of every pin on a changed net, the tie net aside, and the worst paths
# through the pins that the change moved.
set block [ord::get_db_block]
set file [open $::env(SPARE_ECO_CHANGED)]
set changed [split [string trim [read $file]] \n]
close $file
set report [open $::env(STAGE_OUTPUT) w]
puts $report [format "%-40s %-36s %12s %12s" net pin setup_ps hold_ps]
set through {}
foreach name $changed {
  if {[string match *_tie_lo $name]} continue
  foreach iterm [[$block findNet $name] getITerms] {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $pin_name]
    puts $report [format "%-40s %-36s %12s %12s" $name $pin_name [get_property $pin slack_max] \
      [get_property $pin slack_min]]
    if {[$iterm isInputSignal]} {
      lappend through $pin
    }
  }
}
close $report
puts [exec cat $::env(STAGE_OUTPUT)]
set paths [file rootname $::env(STAGE_OUTPUT)].paths.rpt
report_checks -path_delay max -through $through -fields {cap slew} -digits 1 > $paths
report_checks -path_delay min -through $through -fields {cap slew} -digits 1 >> $paths
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
