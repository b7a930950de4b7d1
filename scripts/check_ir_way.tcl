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
set reports $::env(REPORTS)
set powers $reports/ir_power.txt
file mkdir $reports

# LIMITS
set file [open $::env(IR_LIMITS)]
set limits [read $file]
close $file
regexp -line {^ir_drop_pct\s*=\s*([\d.]+)} $limits -> limit_pct
set macro_mw [dict create]
foreach {-> master milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([\d.]+)} $limits] {
  dict set macro_mw $master $milliwatts
}

# POWER STEP
# No workload runs here, so every net toggles at one activity, and the clock at its full rate.
# A macro draws its Liberty power plus its figure from the limits, as at sign-off.
if {$::env(IR_STEP) eq "power"} {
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
  read_def $::env(IR_INPUT)
  read_spef [file rootname $::env(IR_INPUT)].spef
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]

  set_power_activity -input -activity $::env(IR_ACTIVITY)
  set_power_activity -global -activity $::env(IR_ACTIVITY)
  report_power

  set file [open $powers w]
  foreach cell [get_cells *] {
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    set master [get_property $cell ref_name]
    if {[dict exists $macro_mw $master]} {
      set watts [expr {$watts + [dict get $macro_mw $master] / 1e3}]
    }
    if {$watts > 0} { puts $file [list [[sta::sta_to_db_inst $cell] getName] $watts] }
  }
  close $file
  exit 0
}

# DROP STEP
# No Liberty is read here, so that each instance draws exactly the power of the first step, as at
# sign-off. With the cells' Liberty loaded, the solver placed the macros' current differently and
# read 3.0 mV at the fingerprint bank, where sign-off reads 1.9.
read_def $::env(IR_INPUT)
set block [ord::get_db_block]
set file [open $powers]
while {[gets $file line] >= 0} {
  set_pdnsim_inst_power -inst [lindex $line 0] -power [lindex $line 1]
}
close $file

# The kit's sheet (ohm per square) and cut (ohm) resistances, whatever the database holds.
set tech [ord::get_db_tech]
dict for {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380
                       V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8} {
  [$tech findLayer $layer] setResistance $ohms
}

set file [open $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
regexp {nom_voltage\s*:\s*([\d.]+)} [read $file] -> supply
close $file
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Each rail is fed over its block pins, which are all on M6. Only cells with signal pins and
# macros are judged, since taps, fill and decap draw no current.
set judged [dict create]
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set judged [string map {\\ {}} [$inst getName]] 1
      break
    }
  }
}

set summary [open $reports/ir.txt w]
set failed 0
foreach {net level} [list VDD $supply VSS 0.0] {
  set voltages $reports/ir_$net.csv
  analyze_power_grid -net $net -voltage_file $voltages
  set file [open $voltages]
  gets $file
  set worst {0.0 "" 0 0}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    if {![dict exists $judged [string map {\\ {}} $inst]]} continue
    set drop [expr {abs($volts - $level)}]
    if {$drop > [lindex $worst 0]} { set worst [list $drop $inst $x $y] }
  }
  close $file
  lassign $worst drop inst x y
  set pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  set line [format "%s %s drop_mv %.2f drop_pct %.3f limit_pct %.1f at %s (%.2f, %.2f) activity %s" \
    $verdict $net [expr {1e3 * $drop}] $pct $limit_pct $inst $x $y $::env(IR_ACTIVITY)]
  puts $summary $line
  puts $line
}
close $summary
exit $failed
