# LIBRARIES
# Stages behind the tree time the slow and the fast corner together, setup at the first and hold
# at the second. Each corner reads the partition's own view of that corner.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)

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
  read_liberty -corner $corner [file dirname $::env(PARTITION_LEF)]/$::env(PARTITION)_$corner.lib
}

# DESIGN
read_db $::env(STAGE_INPUT)

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* ICG* DHL* DLL*}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(LAYER_ADJUSTMENT)

# Settings of the router's own, from the tool include when it names a file.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival once the tree is built, so each stage reads the
# constraints after its parasitics. Scan shift and test mode stay free as in placement, with 15
# functional periods for their paths (flow/top/load.tcl).
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 15 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 14 -from [get_ports {scan_en test_mode}]
  # The key inputs' minimum delay is KEY_INPUT_HOLD_PS below the constraints' 0 in layout. Sign-off
  # read their hold 6 ps under the flow's estimate, and flat timing, whose clock mean counts the
  # partitions' registers too, 7 ps under that: release 1.3's first patched top signed off at
  # +3.5 ps and timed flat at -3.9 ps on key_data into u_ingress.key_bytes. Their setup slack is
  # near 200 ps. The timing views are written without it.
  if {$::env(KEY_INPUT_HOLD_PS) > 0} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(KEY_INPUT_HOLD_PS)}] \
      [get_ports {key_valid key_data* key_len* key_tag*}]
  }
}

# PARTITIONS
proc partitions {} {
  set ways {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      regexp {(\d+)[^0-9]*$} [$inst getName] -> index
      lappend ways [list $index $inst]
    }
  }
  lsort -integer -index 0 $ways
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
# Each register's arrival is taken midway between early and late, as sign-off takes it. Clock
# gates are no sinks. The partitions' clock pins are listed apart, with the slack of the paths
# that cross their edge, since their registers lie behind the pins by the views' insertion.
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

proc register_clock_pins {} {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {!$gate} { lappend registers $pin }
  }
  return $registers
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc report_clock_arrivals {stage} {
  set registers [register_clock_pins]
  set partition_clocks {}
  set partition_inputs {}
  foreach entry [partitions] {
    set name [[lindex $entry 1] getName]
    lappend partition_clocks [get_pins $name/clk]
    lappend partition_inputs {*}[get_pins -quiet $name/* -filter "direction == input"]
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
    set mean [mean $values]
    set port_skew 0.0
    set worst ""
    dict for {pin time} $times {
      if {[dict exists $at_ports $pin] && abs($time - $mean) > $port_skew} {
        set port_skew [expr {abs($time - $mean)}]
        set worst $pin
      }
    }
    set pin_times [dict values [clock_arrivals $partition_clocks $corner]]
    puts $file [format "%s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f skew_ps %.1f" $corner \
      [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $file [format "%s port_registers %d port_skew_ps %.1f at %s" $corner [dict size $at_ports] $port_skew $worst]
    puts $file [format "%s partition_clock_pins %d min_ps %.1f max_ps %.1f lead_ps %.1f" $corner [llength $pin_times] \
      [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] \
      [expr {$mean - [tcl::mathfunc::max {*}$pin_times]}]]
    foreach {side kind} {max setup min hold} {
      puts $file [format "%s partition_%s into_ps %.1f out_of_ps %.1f" $corner $kind \
        [worst_slack_of [list -to $partition_inputs] $side $corner] \
        [worst_slack_of [list -from $partition_clocks] $side $corner]]
    }
  }
  close $file
  puts [exec cat $::env(REPORTS)/$stage.clock.txt]
}

proc worst_slack_of {selection side corner} {
  set paths [find_timing_paths {*}$selection -path_delay $side -scene $corner -group_path_count 1]
  if {[llength $paths] == 0} { return 0.0 }
  return [get_property [lindex $paths 0] slack]
}

# CLOCK BALANCE
# A partition's registers lie behind its clock pin by the insertion that its view gives, midway
# between its shortest and longest clock tree path at the pin's slew.
proc interpolate {points values x} {
  set count [llength $points]
  for {set i 1} {$i < $count - 1 && [lindex $points $i] < $x} {incr i} {}
  set x0 [lindex $points [expr {$i - 1}]]
  set x1 [lindex $points $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc view_insertion {corner slew} {
  set file [open [file dirname $::env(PARTITION_LEF)]/$::env(PARTITION)_$corner.lib]
  set text [read $file]
  close $file
  set clock_pin [string first {pin("clk")} $text]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $clock_pin]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template] $text -> index
    set total [expr {$total + [interpolate [split $index ,] [split $values ,] $slew]}]
  }
  expr {$total / 2}
}

# Mean arrival at the partitions' registers and at the top's, at one corner.
proc side_arrivals {corner} {
  set pins [lmap entry [partitions] {get_pins [[lindex $entry 1] getName]/clk}]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
  dict set found partitions [expr {[mean [dict values [clock_arrivals $pins $corner]]] + [view_insertion $corner $slew]}]
  dict set found registers [mean [dict values [clock_arrivals [register_clock_pins] $corner]]]
  return $found
}

# The clock port's net drives one chain of buffers to each side. The side whose registers come
# first gets one DELAY_BUFFER more at the head of its chain while that brings the partitions'
# registers closer to PARTITION_CLOCK_LEAD ahead of the top's at the slow corner. A buffer that
# would leave them further from it is taken out again.
proc balance_clock {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set corner [lindex $::env(CORNERS) 0]
  set times [side_arrivals $corner]
  set lead $::env(PARTITION_CLOCK_LEAD)
  set lag [expr {[dict get $times partitions] + $lead - [dict get $times registers]}]
  set early [expr {$lag > 0 ? "registers" : "partitions"}]
  set delays 0
  while {$lag != 0 && ($lag > 0) == ($early eq "registers")} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [leads_to_partitions [$iterm getInst]] == ($early eq "partitions")} {
        set head $iterm
      }
    }
    set buffer [insert_buffer -buffer_cell $::env(DELAY_BUFFER) -buffer_name clk_delay -net_name clk_delay \
      -load_pins [list "[[$head getInst] getName]/[[$head getMTerm] getName]"]]
    set times [side_arrivals $corner]
    set next [expr {[dict get $times partitions] + $lead - [dict get $times registers]}]
    if {abs($next) >= abs($lag)} {
      set inst [$block findInst [get_name $buffer]]
      set output [[$inst findITerm Y] getNet]
      $head disconnect
      $head connect $port_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      break
    }
    set lag $next
    incr delays
  }
  foreach corner $::env(CORNERS) {
    set times [side_arrivals $corner]
    puts [format "BALANCE %s: %d delay buffers added ahead of the %s, partition registers %.1f ps, top registers %.1f ps" \
      $corner $delays $early [dict get $times partitions] [dict get $times registers]]
  }
}

# The two halves of the partitions' trunk are evened out the same way, with buffers ahead of the
# earlier half's repeater. Routes detour round the crowded west end of the spine, and the west
# pins came out 20 ps late.
proc half_arrival {side corner} {
  set pins {}
  foreach leaf [get_cells clk_partition_${side}_*] {
    if {[string match *repeater [get_name $leaf]]} continue
    lappend pins {*}[get_pins -of_objects [get_nets -of_objects [get_pins [get_name $leaf]/Y]] -filter "direction == input"]
  }
  mean [dict values [clock_arrivals $pins $corner]]
}

proc balance_partitions {} {
  set block [ord::get_db_block]
  set corner [lindex $::env(CORNERS) 0]
  set lag [expr {[half_arrival west $corner] - [half_arrival east $corner]}]
  set early [expr {$lag > 0 ? "east" : "west"}]
  set delays 0
  while {$lag != 0 && ($lag > 0) == ($early eq "east")} {
    set buffer [insert_buffer -buffer_cell $::env(DELAY_BUFFER) -buffer_name clk_delay -net_name clk_delay \
      -load_pins [list clk_partition_${early}_repeater/A]]
    set next [expr {[half_arrival west $corner] - [half_arrival east $corner]}]
    if {abs($next) >= abs($lag)} {
      set inst [$block findInst [get_name $buffer]]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set load [[$block findInst clk_partition_${early}_repeater] findITerm A]
      $load disconnect
      $load connect $input
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      break
    }
    set lag $next
    incr delays
  }
  puts [format "BALANCE %s: %d delay buffers added ahead of the %s half, west pins %.1f ps later than east" \
    $corner $delays $early $lag]
}

# A chain of single buffers from the clock port reaches the partitions' trunk or the register tree.
proc leads_to_partitions {inst} {
  while {[string match clk_delay* [$inst getName]]} {
    set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    set inst [[lindex $loads 0] getInst]
  }
  string equal [$inst getName] clk_partition_root
}
