# LAYOUT
# DEF names the placed layout. The flow's settings come from the environment.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} { incr failures }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# UTILIZATION
# The outline is set at 62% with flops counted at their scan size. Row snapping moves that by under
# 0.3 points, and repair during placement adds about one point, so 2 points either way are allowed.
# Spare cells count as logic, since they keep their sites.
set spare_pattern {^spare_[a-z]+_\d+_[a-z0-9]+_\d+$}
set spare_flop_pattern {^spare_[a-z]+_\d+_dff_\d+$}
set used 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set used [expr {$used + $area}]
  if {[regexp $spare_pattern [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(CORE_UTILIZATION)
verdict utilization [expr {abs($utilization - $target) <= 2.0}] \
  [format "%.2f%% of the core with %d spare cells (%.1f um2, %.2f%%), target %s%% +-2" $utilization \
    $spare_cells [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $core_area}] $target]

# KEEP-OUTS
# No standard cell may stand within the halo of a macro.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} { puts "  [$cell getName] is inside the keep-out of [$macro getName]" }
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"

# MACRO ORIENTATION
# No macro is turned by 90 degrees. Bank (stage k, slot s) has slot 0 mirrored (MY) and slot 1 upright,
# its top on the core's north edge, and the stages run from west to east.
set bank_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set turned {}
set wrong {}
set stage_x {}
foreach macro $macros {
  set orient [$macro getOrient]
  if {$orient ni {R0 R180 MX MY}} { lappend turned "[$macro getName] $orient" }
  if {[[$macro getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp $::env(BANK_PATTERN) [string map {\\ {}} [$macro getName]] -> stage slot]} {
    lappend wrong "[$macro getName] has no stage and slot"
    continue
  }
  set expected [expr {$slot == 0 ? "MY" : "R0"}]
  if {$orient ne $expected} { lappend wrong "[$macro getName] is $orient, not $expected" }
  set box [$macro getBBox]
  if {[$core yMax] - [$box yMax] > 0.1 * $dbu} { lappend wrong "[$macro getName] is below the north edge" }
  dict lappend stage_x $stage [$box xMin]
}
set previous -1
foreach stage [lsort -integer [dict keys $stage_x]] {
  set west [tcl::mathfunc::min {*}[dict get $stage_x $stage]]
  if {$west <= $previous} { lappend wrong "stage $stage is not east of stage [expr {$stage - 1}]" }
  set previous $west
}
verdict orientation [expr {[llength $turned] == 0}] "[llength $macros] macros, turned: [join $turned {, }]"
verdict bank-row [expr {[llength $wrong] == 0 && [dict size $stage_x] == 4}] \
  "[dict size $stage_x] stages; [join $wrong {; }]"

# PIN SIDES
# Signal pins lie on the south edge only, key segment k under stage k, and the clock near the middle.
set off_side {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} {
    lappend off_side [$bterm getName]
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set name [$bterm getName]
  if {[regexp {^lk_key\[(\d+)\]$} $name -> bit]} {
    set stage [expr {$bit / 128}]
    if {[dict exists $stage_x $stage]} {
      set west [tcl::mathfunc::min {*}[dict get $stage_x $stage]]
      set east [expr {[tcl::mathfunc::max {*}[dict get $stage_x $stage]] + $bank_width}]
      if {$x < $west || $x > $east} { lappend misplaced $name }
    }
  }
  if {$name eq "clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 0.1 * [$die dx]} {
    lappend misplaced clk
  }
}
verdict pin-sides [expr {[llength $off_side] == 0}] \
  "[llength $off_side] signal pins off the south edge [lrange $off_side 0 4]"
verdict pin-places [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins away from their stage or the middle [lrange $misplaced 0 4]"

# CHANNELS
# At a top, each hardened partition has its row neighbour at most 12 um away.
set blocks [lsearch -all -inline -glob [lmap macro $macros { list [[$macro getMaster] getName] $macro }] keymatch_way*]
if {[llength $blocks]} {
  set wide {}
  foreach entry $blocks {
    set box [[lindex $entry 1] getBBox]
    set gap {}
    foreach other $blocks {
      set other_box [[lindex $other 1] getBBox]
      if {[$other_box xMin] < [$box xMax] || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      lappend gap [expr {[$other_box xMin] - [$box xMax]}]
    }
    if {[llength $gap] && [tcl::mathfunc::min {*}$gap] > 12 * $dbu} {
      lappend wide "east of [[lindex $entry 1] getName] [microns [tcl::mathfunc::min {*}$gap]] um"
    }
  }
  verdict channels [expr {[llength $wide] == 0}] "[llength $blocks] partitions; [join $wide {; }]"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan inputs to its scan_out port. Repair may
# have put buffers or inverters (clock inverters too) into the scan nets, so the trace follows them.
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
set lengths {}
set spares {}
set broken {}
set seen 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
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
verdict chains [expr {[dict size $lengths] == $::env(WAY_CHAINS) && [llength $broken] == 0 \
  && $seen == $scan_flops && $scan_flops > 0}] \
  "[dict size $lengths] chains of $::env(WAY_CHAINS), $seen of $scan_flops scan flops, $spares_seen of $spare_flops spare flops ([dict values $spares] by chain), unended [join $broken {, }]"
verdict chain-length [expr {$longest <= $::env(CHAIN_LIMIT) && $longest > 0}] \
  "longest $longest flops ($longest_spares spare), limit $::env(CHAIN_LIMIT)"

# ROUTING LAYERS
# The flow's top routing layer, and every pin and wire in the file, stay at or below it.
set limit [[$tech findLayer $::env(LAYER_LIMIT)] getRoutingLevel]
set setting [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} { lappend above "pin [$bterm getName] on [$layer getName]" }
    }
  }
}
set file [open $::env(DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {(?:ROUTED|NEW) (M\d+)} $line -> name] && [[$tech findLayer $name] getRoutingLevel] > $limit} {
    lappend above "a wire on $name"
  }
}
close $file
verdict layers [expr {$setting <= $limit && [llength $above] == 0}] \
  "routing to $::env(MAX_ROUTING_LAYER), limit $::env(LAYER_LIMIT); above: [lrange [lsort -unique $above] 0 4]"

puts [expr {$failures ? "floorplan check FAILED ($failures)" : "floorplan check passed"}]
exit [expr {$failures ? 1 : 0}]
