# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {R L SL} {
  foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                      SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design keymatch_way
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Each macro has its own clock gate, enabled by its bank enable register with scan_en low. The mode's
# case analysis holds scan_en at 0, so the gates pass the clock and every macro path is timed, and
# scan_en is not timed as a one-cycle path into the gates: it changes at least 10 ns ahead of an
# edge (doc/test.rst), and layout gives it the scan-enable tree's multicycle.

set mode $::env(MODE)
set limit 25.0 ;# ps
set failures 0

proc verdict {name slack detail} {
  global limit failures
  set passed [expr {$slack ne "" && $slack >= $limit}]
  if {!$passed} { incr failures }
  puts [format "%-4s %-6s %-60s %8s ps  %s" [expr {$passed ? "pass" : "FAIL"}] $::mode $name \
    [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $detail]
}

# MACRO PINS
# The slack at a data input is that of its setup check, and at a read data output the worst of
# every path that leaves by it. A pin with no slack is not timed.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $macros] == 0} {
  puts "FAIL $mode no macro in $::env(NETLIST)"
  exit 1
}
set worst {in {} out {}}
set untimed {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_register_clock]} continue
    set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack [get_full_name $pin]]
    }
  }
}
puts "$mode: [llength $macros] macros, [llength $untimed] untimed data pins"
foreach pin [lrange $untimed 0 9] {
  puts "  untimed $pin"
}
if {[llength $untimed] > 0} { incr failures }
verdict "into a macro" [lindex [dict get $worst in] 0] [lindex [dict get $worst in] 1]
verdict "out of a macro" [lindex [dict get $worst out] 0] [lindex [dict get $worst out] 1]

# MACRO CLOCK GATES
# Each macro's gate is found from its clock pin, back through the branch buffers. Its enable path is
# a path into the macro, timed from a bank enable register, and keeps the same slack.
proc gate_of {pin} {
  set at $pin
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} { return $cell }
    set at [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $at] != 1} { return "" }
  }
  return ""
}
set gate_paths {}
foreach macro $macros {
  set clock_pin [get_pins -of_objects $macro -filter "is_register_clock == 1"]
  set gate [gate_of $clock_pin]
  set name "gate enable of [get_full_name $macro]"
  if {$gate eq ""} {
    verdict $name "" "no clock gate of its own behind the clock pin"
    continue
  }
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[llength [find_timing_paths -from [get_ports scan_en] -to $enable -path_delay max]] > 0} {
    verdict $name "" "scan_en is timed into [get_full_name $enable] as a one-cycle path"
    continue
  }
  set paths [find_timing_paths -to $enable -path_delay max]
  if {[llength $paths] == 0} {
    verdict $name "" "[get_full_name $enable] not timed"
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  if {![string match *bank_enable* $start]} {
    verdict $name "" "timed from $start, not from a bank enable register"
    continue
  }
  verdict $name [get_property $path slack] "from $start"
  lappend gate_paths $enable
}

# REVIEWED PATHS
# Both leave the fingerprint bank and pass a BIST multiplexer ahead of a macro input register.
set fingerprint_data [get_pins u_fingerprint.u_bank.u_macro/rd_out*]
set reviewed [list \
  "prefilter to stage 0 read enable" [get_pins -quiet {g_stage[0].u_segment.bank_enable*/D}] \
  "fingerprint merge to write data" [get_pins -quiet {u_fingerprint.bank_data*/D}]]
foreach {name ends} $reviewed {
  set paths [expr {[llength $ends] ? [find_timing_paths -from $fingerprint_data -to $ends -path_delay max] : {}}]
  if {[llength $paths] == 0} {
    verdict $name "" "no such path"
    continue
  }
  set path [lindex $paths 0]
  verdict $name [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

file delete $::env(REPORT)
if {[llength $gate_paths] > 0} {
  report_checks -to $gate_paths -format full_clock_expanded -digits 1 >> $::env(REPORT)
}
foreach {name ends} $reviewed {
  report_checks -from $fingerprint_data -to $ends -format full_clock_expanded -digits 1 >> $::env(REPORT)
}

if {$failures > 0} {
  exit 1
}
