# MACRO CLOCK FIGURES
# Reads a partition's sign-off run (its final DEF and the SS and FF parasitics that sign-off
# extracted) with the func constraints, and prints what the release record compares between
# releases: the macro clock pins' arrivals against the registers' mean at SS and FF, the worst setup
# slack out of a macro at SS, the worst hold slack into a macro at FF, and the worst setup (SS) and
# hold (FF) slack at the macro clock gates' enables, if the partition has such gates. Arrivals are
# taken midway between early and late, as sign-off takes them.
#   RUN  sign-off run folder of keymatch_way, such as build/signoff/keymatch_way
#   SDC  constraints/keymatch_way.func.sdc
set run $::env(RUN)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {R L SL} {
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
read_def $run/layout/final.def
foreach corner {SS FF} {
  read_spef -corner $corner $run/parasitics/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc arrival {pin corner} {
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

set registers {}
set macro_clocks {}
set macro_inputs {}
set macro_outputs {}
set gate_enables {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_clocks $pin
  } else {
    lappend registers $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin direction] eq "input"} { lappend macro_inputs $pin } else { lappend macro_outputs $pin }
  }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[string match *u_bank.u_gate* [get_full_name $gate]]} {
    lappend gate_enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
}
# Release 1.1's one SRAM gate had ENA = !scan_en, which passes no rising edge with scan_en held at
# 0, so scan_en is freed there, as release 1.1's SRAM slack check did. It reached only scan enables
# and that gate.
if {[llength $gate_enables] == 0} {
  unset_case_analysis [get_ports scan_en]
}
if {[llength $macro_clocks] != 9 || [llength $registers] == 0} {
  puts "FAIL [llength $macro_clocks] macro clock pins and [llength $registers] registers"
  exit 1
}

foreach corner {SS FF} {
  set times [lmap pin $registers { arrival $pin $corner }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets [lmap pin $macro_clocks { expr {[arrival $pin $corner] - $mean} }]
  puts [format "%s register mean %.1f ps; macro clock pins %+.1f to %+.1f ps from it" $corner $mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

proc worst {pins kind corner} {
  set found ""
  foreach path [find_timing_paths -through $pins -path_delay $kind -scene $corner -group_path_count 1] {
    set found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return $found
}
proc worst_at {pins kind corner} {
  set found ""
  foreach path [find_timing_paths -to $pins -path_delay $kind -scene $corner -group_path_count 1] {
    set found [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  return $found
}
proc show {name found} {
  if {$found eq ""} {
    puts [format "%-36s none" $name]
  } else {
    puts [format "%-36s %7.1f ps  %s" $name {*}$found]
  }
}
show "setup out of a macro, SS" [worst $macro_outputs max SS]
show "hold into a macro, FF" [worst_at $macro_inputs min FF]
if {[llength $gate_enables] > 0} {
  show "setup at a gate enable, SS" [worst_at $gate_enables max SS]
  show "hold at a gate enable, FF" [worst_at $gate_enables min FF]
} else {
  puts "no macro clock gate with a timed enable"
}
