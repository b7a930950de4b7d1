source $::env(FLOW_DIR)/top/load.tcl

# SUPPLY RESISTANCE AND POWER
# The platform gives M8 and M9 no resistance, so the extraction rules' values
# are set here. Each partition draws PARTITION_POWER watts, an estimate until
# its own run gives a figure.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
foreach entry [partitions] {
  set_pdnsim_inst_power -inst [[lindex $entry 1] getName] -power $::env(PARTITION_POWER)
}

# SOURCES
# The feed points are the bumps' points written for sign-off by the grid stage.
set reports $::env(REPORTS)
set file [open $reports/power_sources.toml]
set text [read $file]
close $file
foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTAGE) 0.0] {
  regexp "sources.$net = \\\[(\[^\n\]*)\\\]" $text -> points
  set vsrc [open $reports/$net.vsrc w]
  foreach {all x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $points] {
    puts $vsrc "$x, $y, $::env(MESH_WIDTH), $volts"
  }
  close $vsrc
  analyze_power_grid -net $net -vsrc $reports/$net.vsrc -voltage_file $reports/$net.voltage.csv
}

# SUMMARY
set summary [open $::env(STAGE_OUTPUT) w]
foreach net {VDD VSS} {
  set file [open $reports/$net.voltage.csv]
  gets $file
  set worst 0.0
  set place ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTAGE) - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "[lindex $fields 0] at [lindex $fields 3] [lindex $fields 4]"
    }
  }
  close $file
  puts $summary [format "%s worst drop %.2f mV (%.2f %%) at %s" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $::env(SUPPLY_VOLTAGE)}] $place]
}
close $summary
puts [exec cat $::env(STAGE_OUTPUT)]
