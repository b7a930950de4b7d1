source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK WIRES
# The trunks are priced by the layers that they will take, M6 and M7. The leaves take M2 and M3.
set_wire_rc -clock -layers {M2 M3}
estimate_parasitics -placement
read_constraints

# PARTITION CLOCK PINS
# The partitions come off the tree and get a trunk of their own. With them on it, the tree builder
# made a tree 16 levels deep that spread their pins over 60 ps.
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach entry [partitions] {
  set iterm [[lindex $entry 1] findITerm clk]
  $iterm disconnect
  lappend partition_pins $iterm
}

# REGISTER TREE
# The tree is held to CLOCK_SKEW. Left free, it spent skew on the result registers, and routing
# took them 35 ps from the mean, past the limit at port registers.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -max_skew $::env(CLOCK_SKEW)
set_propagated_clock [all_clocks]

# USEFUL SKEW
# The first half of the CRC takes the command decode of the key-in register through its whole XOR
# tree in one cycle, and missed by 10 ps once routed. The gates named by LATE_CLOCK_GATES get their
# clock one buffer late, which the second half pays for from its 90 ps of slack.
foreach gate [get_cells $::env(LATE_CLOCK_GATES)] {
  insert_buffer -buffer_cell $::env(DELAY_BUFFER) -load_pins [list [get_full_name $gate]/CLK] \
    -buffer_name clk_late -net_name clk_late
}

# PARTITION TRUNK
# The partitions' clock pins stand in pairs, north and south of the spine, at four places along
# it. They get an H-tree of equal branches from the middle of the spine above the clock pin. The
# tree builder's own trunk for them spread over 31 ps once routed.
#
# The trunk runs along the gap between the two M8 straps nearest the middle of the spine. Under a
# strap, the M5 straps' via stacks break M6 every 2.7 um, and a trunk there was routed 40 um long.
set rows [$block getRows]
set spine_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set middle [expr {($spine_bottom + $spine_top) / 2}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 [lsort -unique $straps]]
set best ""
for {set i 1} {$i < [llength $straps]} {incr i} {
  set gap [expr {([lindex $straps $i-1 1] + [lindex $straps $i 0]) / 2}]
  if {$best eq "" || abs($gap - $middle) < abs($best - $middle)} {
    set best $gap
  }
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set middle [expr {$spine_bottom + round(double($best - $spine_bottom) / $row_height) * $row_height}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]

proc trunk_buffer {name x} {
  global block trunk_master middle
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {int($x - [$trunk_master getWidth] / 2)}] [expr {int($middle)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [string map {clk_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc drive {driver load} {
  $load connect [[$driver findITerm Y] getNet]
}

set columns [dict create]
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
}
set columns [lsort -integer -stride 2 -index 0 $columns]
if {[dict size $columns] != 4} {
  error "partition clock pins stand in [dict size $columns] columns, not 4"
}
set trunk_root [trunk_buffer clk_partition_root $centre]
[$trunk_root findITerm A] connect $port_net
set halves [list [lrange [dict keys $columns] 0 1] [lrange [dict keys $columns] 2 3]]
foreach half $halves side {west east} {
  set branch_x [expr {([lindex $half 0] + [lindex $half 1]) / 2}]
  set repeater [trunk_buffer clk_partition_${side}_repeater [expr {($centre + $branch_x) / 2}]]
  drive $trunk_root [$repeater findITerm A]
  set branch [trunk_buffer clk_partition_${side} $branch_x]
  drive $repeater [$branch findITerm A]
  foreach x $half {
    set leaf [trunk_buffer clk_partition_${side}_[lsearch $half $x] $x]
    drive $branch [$leaf findITerm A]
    foreach iterm [dict get $columns $x] {
      drive $leaf $iterm
    }
  }
}
global_connect
detailed_placement

# The trunk keeps its places through repair and legalization.
foreach inst [$block getInsts] {
  if {[string match clk_partition_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# BALANCE
# The two sides meet at the slow corner by a chain of buffers ahead of the earlier one, where all
# of its registers share it.
set ::clock_tree_built 1
balance_clock
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
read_constraints
report_clock_arrivals 7_cts_tree
report_corners 7_cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
write_db $::env(STAGE_OUTPUT)
report_stage 7_cts
report_corners 7_cts
report_clock_arrivals 7_cts
