# ARGUMENTS
# TOP NETLIST SDC SOURCE... The environment adds SYNTH_BLACKBOXES (hardened partitions that stay
# instances), SYNTH_VIEWS (their slow views, where written), SYNTH_ALLOW (barred cells that this
# level may use after all) and SYNTH_REPORTS.
lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set reports [file dirname $netlist]
if {[info exists ::env(SYNTH_REPORTS)]} { set reports $::env(SYNTH_REPORTS) }
file mkdir $reports

set_thread_count 8

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
# The macros' views are in ns and pF, so they come after the cells, which set ps and fF.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {[info exists ::env(SYNTH_VIEWS)]} {
  foreach view $::env(SYNTH_VIEWS) { read_liberty $view }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# CELLS
# Every flop must have a scan twin of equal drive (DFFHQNx1..x3 to SDFHx1..x3), so the others are barred.
# Clock gates and scan flops only enter the design by instance or by the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}
if {[info exists ::env(SYNTH_ALLOW)] && $::env(SYNTH_ALLOW) ne ""} {
  unset_dont_use $::env(SYNTH_ALLOW)
}

# RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $box }
}
read_slang -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would otherwise be swept away as a plain wire.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize

# REPORTS
report_results > $reports/$top.results.txt
report_cell_usage -flat > $reports/$top.cells.txt
report_estimate > $reports/$top.estimate.txt
write_register_record -flat $reports/$top.registers.tsv
write_netlist -flat $netlist
