source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# RELEASED PARASITICS
# Nets that the patch leaves alone keep the released top's extraction until the patch is routed.
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RELEASE_SPEF)
}
read_constraints
report_corners eco_0_release

set release_cells {}
set release_places {}
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [[$inst getMaster] getName]
  dict set release_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# FILL
# Fill and decaps hold every free site of the spine. They come out before the patch and are placed
# again by the final stage.
remove_fillers
global_route -start_incremental

# PATCH
# The planner's edits (flow/eco/plan.py) call these. Every net that gains or loses a pin is kept,
# so that its wires can be taken up before routing.
set added {}
set removed {}
set touched {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc eco_net {name} {
  global block
  touch [odb::dbNet_create $block $name]
}

proc eco_cell {name master} {
  global block db added
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "no cell $name of $master"
  }
  lappend added $cell
}

proc eco_register {name master output} {
  eco_cell $name $master
  eco_connect $name QN $output
}

proc eco_connect {inst pin net_name} {
  global block
  set net [$block findNet $net_name]
  set iterm [[$block findInst $inst] findITerm $pin]
  if {$net eq "NULL" || $iterm eq "NULL"} {
    error "cannot join $inst/$pin to $net_name"
  }
  $iterm connect $net
  touch $net
}

proc eco_disconnect {inst pin} {
  global block
  set iterm [[$block findInst $inst] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_port {port net_name} {
  global block
  set bterm [$block findBTerm $port]
  touch [$bterm getNet]
  $bterm disconnect
  $bterm connect [$block findNet $net_name]
  touch [$block findNet $net_name]
}

proc eco_remove {inst_name} {
  global block removed touched
  set inst [$block findInst $inst_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend removed [list $inst_name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

source $::env(ECO_EDITS)
puts "ECO [llength $added] cells added, [llength $removed] removed"

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that share its nets, taken in turn
# so that cells fed only by other new cells follow them. Clock, scan enable and other wide nets
# say nothing of where a cell belongs and are left out.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc neighbour_places {inst {widest 24}} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend places [centre $neighbour]
      }
    }
  }
  return $places
}

proc move_to_mean {inst places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

# A cell that meets only wide nets takes their places too, once nothing else is left.
set waiting $added
for {set pass 0} {$pass < 30 && [llength $waiting] > 0} {incr pass} {
  set still {}
  foreach inst $waiting {
    set places [neighbour_places $inst [expr {$pass < 20 ? 24 : 1000000}]]
    if {[llength $places] == 0} {
      lappend still $inst
    } else {
      move_to_mean $inst $places
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "no place found for [llength $waiting] new cells: [lmap inst $waiting {$inst getName}]"
}

# A chain of new cells first gathers at its placed end. Further passes move each cell to the mean
# of all its neighbours, new ones included, which spreads the chain along its path.
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $added {
    set places [neighbour_places $inst]
    if {[llength $places] > 0} {
      move_to_mean $inst $places
    }
  }
}

# CLOCK
# A new register takes the leaf of the nearest register that the clock reaches through buffers
# alone, with no clock gate between.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [llength [$master getMTerms]] > 4} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Spare flops are never a new register's clock or chain neighbour, since their pins are kept for a
# later change (doc/plan.rst).
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $added
      && ![string match spare_* [$inst getName]]} {
    lappend chain_flops $inst
  }
}

proc nearest_flop {inst condition} {
  global chain_flops
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach flop $chain_flops {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance && [{*}$condition $flop]} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

proc on_ungated_leaf {flop} {
  ungated [[$flop findITerm CLK] getNet]
}

set new_registers {}
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_registers $inst
  }
}

# Of the ungated leaves within ECO_LEAF_REACH um, a new register takes the one whose arrival at SS
# lies nearest the mean of the released registers, not simply the nearest leaf. On release 1.3's
# rebuilt top the nearest leaf to the register file's copy arrived 40 ps ahead of the mean, and the
# reset term into it missed setup by 21 ps.
proc clock_arrival {flop} {
  get_property [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"] arrival_max_rise
}
set arrivals {}
foreach flop $chain_flops {
  if {[on_ungated_leaf $flop]} {
    lappend arrivals [clock_arrival $flop]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "ECO released register clock mean at SS %.1f ps, over %d ungated leaves' registers" \
  $mean_arrival [llength $arrivals]]

proc leaf_neighbour {inst} {
  global chain_flops mean_arrival
  set reach [expr {$::env(ECO_LEAF_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [centre $inst] x y
  set best ""
  set best_gap 1e18
  foreach flop $chain_flops {
    lassign [centre $flop] fx fy
    if {abs($fx - $x) + abs($fy - $y) > $reach || ![on_ungated_leaf $flop]} continue
    set gap [expr {abs([clock_arrival $flop] - $mean_arrival)}]
    if {$gap < $best_gap} {
      set best $flop
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    set best [nearest_flop $inst on_ungated_leaf]
  }
  return $best
}

foreach flop $new_registers {
  set neighbour [leaf_neighbour $flop]
  if {$neighbour eq ""} {
    error "no ungated clock leaf for [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch [[$flop findITerm CLK] getNet]
  touch [[$flop findITerm SE] getNet]
  puts [format "ECO %s clocked beside %s, %.1f ps at SS" [$flop getName] [$neighbour getName] \
    [clock_arrival $neighbour]]
}

# SCAN CHAINS
# The released chains are read from their record, and each new register goes in just ahead of the
# nearest register of its chain, behind any buffer on that register's scan input, so that no port
# loses its buffer. The record is written again.
set chains {}
set record [open $::env(RELEASE_CHAINS)]
while {[gets $record line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^(\d+) (\d+) (\S+) (\S+) (yes|no)$} $line -> chain length scan_in scan_out inverted]} {
    dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out members {}]
  } elseif {[regexp {^  (\S+)$} $line -> member]} {
    dict with chains $chain {
      lappend members $member
    }
  } else {
    error "chain record line not understood: $line"
  }
}
close $record

# Each register of the RTL keeps its bits on one chain: the chain of the released register nearest
# the bits' mean place.
set groups {}
foreach flop $new_registers {
  dict lappend groups [regsub {\\\[\d+\\\].*$} [$flop getName] ""] $flop
}

proc chain_of {name} {
  global chains
  dict for {chain fields} $chains {
    if {[lsearch -exact [dict get $fields members] $name] >= 0} {
      return $chain
    }
  }
  error "$name is on no released chain"
}

dict for {group flops} $groups {
  set xs [lmap flop $flops {lindex [centre $flop] 0}]
  set ys [lmap flop $flops {lindex [centre $flop] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best_distance 1e18
  foreach candidate $chain_flops {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $candidate
    }
  }
  set chain [chain_of [$nearest getName]]
  puts "ECO $group on chain $chain"

  foreach flop $flops {
    set members [dict get $chains $chain members]
    lassign [centre $flop] x y
    set best_distance 1e18
    set at -1
    for {set index 0} {$index < [llength $members]} {incr index} {
      if {[string match spare_* [lindex $members $index]]
          || ($index > 0 && [string match spare_* [lindex $members [expr {$index - 1}]]])} {
        continue
      }
      set member [$block findInst [lindex $members $index]]
      lassign [centre $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set at $index
      }
    }
    set next_pin [[$block findInst [lindex $members $at]] findITerm SI]
    set link [$next_pin getNet]
    [$flop findITerm SI] connect $link
    $next_pin disconnect
    $next_pin connect [[$flop findITerm QN] getNet]
    touch $link
    touch [[$flop findITerm QN] getNet]
    dict set chains $chain members [linsert $members $at [$flop getName]]
  }
}

file mkdir $::env(REPORTS)
set record [open $::env(REPORTS)/scan_chains.txt w]
puts $record "# chain length scan_in scan_out inverted"
dict for {chain fields} $chains {
  set length [llength [dict get $fields members]]
  if {$length > $::env(CHAIN_LIMIT)} {
    error "chain $chain holds $length flops, over the limit of $::env(CHAIN_LIMIT)"
  }
  puts $record [format "%d %d %s %s %s" $chain $length [dict get $fields scan_in] [dict get $fields scan_out] \
    [expr {$length % 2 ? "yes" : "no"}]]
  foreach member [dict get $fields members] {
    puts $record "  $member"
  }
}
close $record

# LEGALIZATION
# Every released cell is locked while new ones find legal sites, so that none of them moves.
proc legalize {} {
  global block release_cells
  global_connect
  set released {}
  foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend released $inst
    }
  }
  detailed_placement
  foreach inst $released {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# REPAIR
# Repairs may size and buffer the patch alone. Released cells, and released nets that the patch
# left alone, are held while they run, and let go after.
proc hold_release {hold} {
  global block release_cells touched held locked
  if {$hold} {
    set held {}
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $release_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
      # dont_touch alone let repair_design and repair_timing shift two released cells by a site
      # each to make room, in release 1.2's first patch, so the released cells are locked too.
      if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach net [$block getNets] {
      if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] \
          && [llength [$net getITerms]] > 0 && ![string match eco_* [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  } else {
    foreach object $held {
      $object setDoNotTouch 0
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set held {}
    set locked {}
  }
}

# Repairs may move no released cell. The router's own options for that, when the settings file of
# the layout tool gives any, come in repair_timing_options.
set repair_options [expr {[info exists ::repair_timing_options] ? $::repair_timing_options : {}}]

# The patch's cells come at the synthesized sizes, too weak for the wires that their places give
# them, so they are sized, buffered and moved on the placed estimate before the first route. Cell
# moves are allowed here, because a new cell placed at the mean of far-apart neighbours can need
# one that no buffer makes up for (release 1.3's rebuilt top missed by 33 ps without). The repair
# moves released cells too, whatever their status, so each is put back where it was before the
# new cells are legalized around them.
proc restore_released {} {
  global block release_places
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_places $name]} continue
    lassign [dict get $release_places $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  return $restored
}

hold_release 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
puts "ECO [restore_released] released cells put back after the placed repair"
legalize
hold_release 0
report_corners eco_1_placed
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS)/eco_1_placed.setup.txt

# ROUTING
# Nets whose pins changed lose their wires and are routed again from the incremental global route.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_1_route_drc.rpt -verbose 1

# ROUTED REPAIR
# Hold is repaired on the extracted patch with a margin that keeps the released top's hold slack,
# and setup only where it is short. Repairs add buffers; every released cell stays where it is.
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef

proc extract {} {
  global rules spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

extract
report_corners eco_1_routed
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(REPORTS)/eco_1_routed.setup.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS)/eco_1_routed.hold.txt
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  hold_release 1
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_options
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_options
  legalize
  hold_release 0
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_1_route_drc.rpt -verbose 1
  extract
  report_corners eco_1_repair_$round
}

# HOLD GUARD
# Registers named in ECO_HOLD_GUARD get a delay buffer ahead of their data pin. Flat timing of the
# patched top names them where hold at FF fell below release 1.0's flat figure, on paths that the
# flow's own timing sees with margin (runs/eco_way_enable.rst).
set guarded [split [string trim $::env(ECO_HOLD_GUARD)]]
if {[llength $guarded] > 0} {
  global_route -start_incremental
  foreach name $guarded {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
      error "hold guard: no register $name"
    }
    insert_buffer -buffer_cell $::env(DELAY_BUFFER) -load_pins [get_pins -of_objects $cell -filter "name == D"] \
      -buffer_name eco_hold -net_name eco_hold
  }
  legalize
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_1_route_drc.rpt -verbose 1
  extract
  report_corners eco_1_guard
}

# RELEASED PLACEMENT
# No released cell that the patch keeps may have moved, turned or changed size.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_places $name] || [[$inst getMaster] isFiller]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $release_places $name] \
      || [[$inst getMaster] getName] ne [dict get $release_cells $name]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "the patch moved, turned or resized [llength $moved] released cells: [lrange $moved 0 9]"
}

# RECORD
set file [open $::env(REPORTS)/eco_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $release_cells $name]} {
    puts $file "added $name $master"
  } elseif {[dict get $release_cells $name] ne $master} {
    puts $file "resized $name [dict get $release_cells $name] $master"
  }
}
foreach entry $removed {
  puts $file "removed [join $entry { }]"
}
foreach name [lsort [dict keys $touched]] {
  puts $file "net $name"
}
close $file

global_connect
write_db $::env(STAGE_OUTPUT)
report_stage eco_1_patch
