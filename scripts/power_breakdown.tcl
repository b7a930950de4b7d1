# SIGN-OFF SESSION
# The run's own power.tcl names the Liberty files, layout, parasitics and activity that its power
# step read. They are read here in the same order, with only the ports' loads from the SDC.
set run [file normalize $::env(RUN)]
set output [file normalize $::env(OUTPUT)]
file mkdir $output

namespace eval ::so {}
set settings [open $run/power/power.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $settings
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    puts "power_breakdown: $run/power/power.tcl does not set ::so::$name"
    exit 1
  }
}

# A variant session reads its own copies of the macro Liberty in place of the run's.
set variant [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
foreach lib $::so::libs {
  if {$variant ne "" && [regexp {^macro\d+\.lib$} [file tail $lib]]} {
    set lib $variant/[file tail $lib]
  }
  if {![file exists $lib]} {
    puts "power_breakdown: $lib is missing"
    exit 1
  }
  read_liberty $lib
}
read_db $::so::odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $::so::annotate

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# INSTANCE POWER
# A variant session needs only the macros, whose power is all that its Liberty changes.
set macros_only [expr {$variant ne ""}]
set table [open $output/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {$macros_only && ![string match fakeram_* $cell]} continue
  puts $table [join [list [plain $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
if {$macros_only} {
  exit 0
}

# MACRO PINS
# The activity that the power was computed with, and the slew that picks the Liberty energy.
set table [open $output/macro_pins.tsv w]
puts $table "instance\tcell\tpin\tdensity\tduty\tslew_ns"
foreach inst [get_cells -quiet -filter "ref_name =~ fakeram_*"] {
  foreach pin [get_pins -of_objects $inst] {
    lassign [get_property $pin activity] density duty
    puts $table [join [list [plain $inst] [get_property $inst ref_name] [get_property $pin lib_pin_name] \
      $density $duty [get_property $pin slew_max]] \t]
  }
}
close $table

# CONNECTIONS
# Every instance outside the units, with what its outputs drive and what drives its inputs, so
# that repair buffers and patch cells can be given the unit of their neighbours.
set table [open $output/connections.tsv w]
puts $table "instance\tloads\tdrivers"
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_* $name] || [string match way*.u_part $name]} continue
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { lappend loads [string map {\\ {}} [[$other getInst] getName]] }
      }
      foreach port [$net getBTerms] {
        lappend loads port:[$port getName]
      }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers [string map {\\ {}} [[$other getInst] getName]] }
      }
      foreach port [$net getBTerms] {
        lappend drivers port:[$port getName]
      }
    }
  }
  if {[llength $loads] || [llength $drivers]} {
    puts $table "$name\t[join [lsort -unique $loads] { }]\t[join [lsort -unique $drivers] { }]"
  }
}
close $table
