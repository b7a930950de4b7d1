# LAYOUT
# DEF names the placed top level. The flow's settings come from the environment.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} { incr failures }
}

proc microns {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
}

set partitions {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions $inst
  } else {
    lappend cells $inst
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# PARTITIONS
# Two rows of four, flush with the north and south die edges: the north row upright, the south row
# mirrored about the x axis so that both rows face the spine.
set wrong {}
set north 0
set south 0
foreach part $partitions {
  set box [$part getBBox]
  set orient [$part getOrient]
  if {[$box yMin] > $middle} {
    incr north
    if {$orient ne "R0"} { lappend wrong "[$part getName] is $orient in the north row" }
    if {[$box yMax] != [$die yMax]} { lappend wrong "[$part getName] is not flush with the north edge" }
  } else {
    incr south
    if {$orient ne "MX"} { lappend wrong "[$part getName] is $orient in the south row" }
    if {[$box yMin] != [$die yMin]} { lappend wrong "[$part getName] is not flush with the south edge" }
  }
}
verdict partitions [expr {$north == 4 && $south == 4 && [llength $wrong] == 0}] \
  "$north north, $south south; [join [lrange $wrong 0 3] {; }]"

# CHANNELS
# Plain channels between neighbours in a row are at most 12 um.
set wide {}
set narrowest {}
foreach part $partitions {
  set box [$part getBBox]
  set gaps {}
  foreach other $partitions {
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax]} continue
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    lappend gaps [expr {[$other_box xMin] - [$box xMax]}]
  }
  if {[llength $gaps] == 0} continue
  set gap [tcl::mathfunc::min {*}$gaps]
  lappend narrowest $gap
  if {$gap > 12 * $dbu} { lappend wide "east of [$part getName] [microns $gap] um" }
}
verdict channels [expr {[llength $narrowest] == 6 && [llength $wide] == 0}] \
  "[llength $narrowest] channels, widest [microns [tcl::mathfunc::max 0 {*}$narrowest]] um; [join $wide {; }]"

# PIN SIDES
# Key bus on the west edge, results on the east, and clock, reset, scan, test and BIST status on the
# south edge.
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[string match key_* $name]} {
    set side [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match res_* $name]} {
    set side [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$side} { lappend misplaced $name }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# KEEP-OUTS
# No standard cell stands on a partition. The top's spare cells are checked with the rest.
set spare_pattern {^spare_[a-z]+_\d+_[a-z0-9]+_\d+$}
set spare_flop_pattern {^spare_[a-z]+_\d+_dff_\d+$}
set spare_cells [llength [lsearch -all -regexp [lmap cell $cells { $cell getName }] $spare_pattern]]
set intruders 0
foreach part $partitions {
  set box [$part getBBox]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] && [$cell_box xMin] < [$box xMax] \
        && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] \
  "$intruders cells over a partition, of [llength $cells] checked with $spare_cells spare cells"

# SCAN CHAINS
# The top's own chains run from its last scan_in ports through its scan flops to the matching
# scan_out ports. Buffers and inverters (clock inverters too, which repair may place) on the way
# are followed.
proc scan_loads {net depth} {
  set found {}
  if {$depth > 20} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [scan_loads [$out getNet] [expr {$depth + 1}]]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} { lappend found [list port $port] }
  }
  return $found
}

set scan_flops 0
set spare_flops 0
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]]} {
    incr scan_flops
    if {[regexp $spare_flop_pattern [$cell getName]]} { incr spare_flops }
  }
}
set first [expr {[llength $partitions] * $::env(WAY_CHAINS)}]
set lengths {}
set spares {}
set broken {}
set seen 0
for {set chain $first} {$chain < $first + $::env(TOP_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken $chain
    continue
  }
  set net [$bterm getNet]
  set length 0
  set spare 0
  set ends 0
  while {$length <= 100000} {
    set loads [scan_loads $net 0]
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0 1]
      incr length
      if {[regexp $spare_flop_pattern [$flop getName]]} { incr spare }
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} break
      continue
    }
    foreach load [lsearch -all -inline -index 0 $loads port] {
      if {[[lindex $load 1] getName] eq "scan_out\[$chain\]"} { set ends 1 }
    }
    break
  }
  if {!$ends} { lappend broken $chain }
  dict set lengths $chain $length
  dict set spares $chain $spare
  incr seen $length
}
set longest 0
set longest_spares 0
dict for {chain length} $lengths {
  if {$length > $longest} {
    set longest $length
    set longest_spares [dict get $spares $chain]
  }
}
set spares_seen [tcl::mathop::+ 0 {*}[dict values $spares]]
verdict chains [expr {[llength $broken] == 0 && $seen == $scan_flops && $scan_flops > 0}] \
  "$::env(TOP_CHAINS) chains from scan_in\[$first\], $seen of $scan_flops scan flops, $spares_seen of $spare_flops spare flops ([dict values $spares] by chain), unended [join $broken {, }]"
verdict chain-length [expr {$longest <= $::env(CHAIN_LIMIT) && $longest > 0}] \
  "longest $longest flops ($longest_spares spare), limit $::env(CHAIN_LIMIT)"

# ROUTING LAYERS
# Signals route to M7 at most, and no pin or signal wire lies above it.
set limit [[$tech findLayer $::env(LAYER_LIMIT)] getRoutingLevel]
set setting [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} { lappend above "pin [$bterm getName] on [$layer getName]" }
    }
  }
}
# A routed layout's wires are read path by path.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $limit} { lappend above "[$net getName] on [$layer getName]" }
    }
  }
}
verdict layers [expr {$setting <= $limit && [llength $above] == 0}] \
  "routing to $::env(MAX_ROUTING_LAYER), limit $::env(LAYER_LIMIT); above: [lrange [lsort -unique $above] 0 4]"

puts [expr {$failures ? "top floorplan check FAILED ($failures)" : "top floorplan check passed"}]
exit [expr {$failures ? 1 : 0}]
