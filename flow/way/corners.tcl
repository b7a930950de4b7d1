# LIBRARIES
# Stages behind the tree time the slow and the fast corner together, setup at the first and hold
# at the second, so the corners are named before any library is read.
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
  # The macros have a typical view alone, which serves every corner.
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
read_db $::env(STAGE_INPUT)

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* ICG* DHL* DLL*}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Settings of the router's own, from the tool include when it names a file.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival once the tree is built, so each stage reads the
# constraints after its parasitics. Scan shift and test mode stay free as in placement, with 15
# functional periods for their paths, the macro clock gates' enables included (flow/common/load.tcl).
proc read_constraints {} {
  read_sdc $::env(SDC)
  # Layout times the macros with a late derate of 1.15 in place of the constraints' 1.10, about 12 ps
  # more on each read, so that repair keeps the read paths at the project's 25 ps SRAM target
  # (scripts/sram_slack.tcl) and not only at the setup margin. Sign-off keeps 1.10.
  set_timing_derate -late -cell_delay $::env(LAYOUT_MACRO_DERATE) [get_lib_cells */fakeram_*]
  # The macros' data inputs are held to LAYOUT_MACRO_HOLD_PS of hold uncertainty in place of the
  # constraints' 8 ps. The macro branches are aimed at SS, and at FF one landed 9.4 ps after the
  # register mean in release 1.3's first build, which left 12.0 ps of hold on a write data pin
  # (release 1.2: 15.2 ps). Their setup slack is near 200 ps, so the buffers cost nothing there.
  set_clock_uncertainty -hold $::env(LAYOUT_MACRO_HOLD_PS) [get_pins *u_macro/clk]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 15 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 14 -from [get_ports {scan_en test_mode}]
}

# CORNER REPORTS
proc report_corners {stage} {
  file mkdir $::env(REPORTS)
  set file [open $::env(REPORTS)/$stage.corners.txt w]
  foreach corner $::env(CORNERS) {
    foreach {side kind} {max setup min hold} {
      puts $file [format "%s %s wns_ps %.1f tns_ps %.1f" $corner $kind \
        [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
  }
  close $file
  puts [exec cat $::env(REPORTS)/$stage.corners.txt]
}

# CLOCK ARRIVALS
# Mean, spread and port registers as sign-off takes them: each register's arrival midway between
# early and late, at each corner. Macros are left out of the mean and listed apart.
proc clock_arrivals {pins corner} {
  set head "(clk ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc report_clock_arrivals {stage} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [[$inst getMaster] getName] }
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $blocks} { lappend macros $pin } else { lappend registers $pin }
  }
  # Scan shift and test mode are held by case analysis in every signed-off mode, so their loads are
  # no port registers.
  set ends {}
  foreach port [all_inputs] {
    if {[get_name $port] in {clk scan_en test_mode}} continue
    lappend ends {*}[get_fanout -from $port -endpoints_only -only_cells]
  }
  foreach port [all_outputs] {
    lappend ends {*}[get_fanin -to $port -startpoints_only -only_cells]
  }
  set at_ports {}
  foreach cell $ends {
    if {[get_name $cell] eq ""} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      dict set at_ports [get_full_name $pin] 1
    }
  }
  file mkdir $::env(REPORTS)
  set file [open $::env(REPORTS)/$stage.clock.txt w]
  foreach corner $::env(CORNERS) {
    set times [clock_arrivals $registers $corner]
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_skew 0.0
    set worst ""
    dict for {pin time} $times {
      if {[dict exists $at_ports $pin] && abs($time - $mean) > $port_skew} {
        set port_skew [expr {abs($time - $mean)}]
        set worst $pin
      }
    }
    set macro_times [dict values [clock_arrivals $macros $corner]]
    puts $file [format "%s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f skew_ps %.1f" $corner \
      [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $file [format "%s port_registers %d port_skew_ps %.1f at %s" $corner [dict size $at_ports] $port_skew $worst]
    puts $file [format "%s macros %d min_ps %.1f max_ps %.1f lead_ps %.1f" $corner [llength $macro_times] \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
      [expr {$mean - [tcl::mathfunc::max {*}$macro_times]}]]
  }
  close $file
  puts [exec cat $::env(REPORTS)/$stage.clock.txt]
}
