source $::env(FLOW_DIR)/way/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]

proc driver_of {net} {
  return [[$net getFirstOutput] getInst]
}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, and the tree is routed on M4 to M6 (M5 has 19).
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# SRAM CLOCK PINS
# Each macro has a clock gate of its own in its wrapper, found here from the macro's clk pin. The
# gates come off the tree and get branches of their own after it. Their inputs need
# 50 ps of hold, and with the macros on the tree as it was built that took 2,700 buffers in the
# channels and still missed (release 1.0).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_gates {}
set root_net ""
foreach macro $macros {
  set net [[$macro findITerm clk] getNet]
  set gate [driver_of $net]
  if {[$gate findITerm GCLK] eq "NULL" || [llength [$net getITerms]] != 2} {
    error "macro [$macro getName]: its clk net [$net getName] is not driven by a gate of its own"
  }
  set gate_root [[$gate findITerm CLK] getNet]
  if {$root_net eq ""} {
    set root_net $gate_root
  } elseif {$gate_root ne $root_net} {
    error "gate [$gate getName] takes its clock from [$gate_root getName], not from [$root_net getName]"
  }
  lappend macro_gates $macro $gate
}
if {[llength $macro_gates] != 18} {
  error "expected nine macros with a gate each, found [expr {[llength $macro_gates] / 2}]"
}
set root_gate [driver_of $root_net]
# The gates leave the main tree altogether, so that the tree builder neither balances the registers
# against them where global placement left them, at their macros, nor buffers a way to them.
foreach {macro gate} $macro_gates {
  [$gate findITerm CLK] disconnect
}

# CLOCK TREE
# Low-threshold buffers take the insertion from 290 to 240 ps at SS, which shortens the budget that
# derates take from every port path, and keeps the port registers within 10 ps of the mean.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS)
set_propagated_clock [all_clocks]

# SRAM BRANCHES
# The nine macro gates move beside the root gate in a row and take their clock from its output
# through one feed buffer, and each gate's branch to its macro is built on its own from the largest
# low-threshold buffers, so that an idle macro's branch stops with it. Release 1.1 had one gate
# there for all nine macros, which the tree builder had clocked 15 ps late at FF from the main
# tree. With the nine gates' clock pins (2 fF each) on the root gate's output itself, every register
# came 44 ps later at SS and the port registers spread 39 ps about the mean; the buffer keeps that
# load off the main tree.
set box [$root_gate getBBox]
set feed_master [[ord::get_db] findMaster $::env(SRAM_FEED_BUFFER)]
set feed [odb::dbInst_create $block $feed_master sram_clock_feed]
set feed_net [odb::dbNet_create $block sram_clock_feed_out]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $root_net
[$feed findITerm Y] connect $feed_net
$feed setLocation [$box xMax] [$box yMin]
$feed setOrient [$root_gate getOrient]
$feed setPlacementStatus PLACED
set x [expr {[$box xMax] + [$feed_master getWidth]}]
foreach {macro gate} $macro_gates {
  [$gate findITerm CLK] connect $feed_net
  $gate setLocation $x [$box yMin]
  $gate setOrient [$root_gate getOrient]
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  set net [[$gate findITerm GCLK] getNet]
  clock_tree_synthesis -clk_nets [get_nets [$net getName]] -buf_list $::env(SRAM_CLOCK_BUFFERS)
}

# BRANCH DELAY
# A branch is built for its own macro alone, so the nearer macros land earlier than the registers:
# 193.6 to 230.1 ps at SS against a register mean of 235.8 in the first build. A buffer after the
# gate, beside it, delays a branch that lands more than SRAM_BRANCH_LEAD_PS ahead of the registers'
# mean at SS, until it does not. Only the gate's own branch carries it, so it stops with the macro.
estimate_parasitics -placement
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[$block findInst [get_name [$pin instance]]] getMaster] isBlock]} { lappend registers $pin }
}
set register_times [dict values [clock_arrivals $registers SS]]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set pad_master [[ord::get_db] findMaster $::env(SRAM_PAD_BUFFER)]
foreach {macro gate} $macro_gates {
  set pin [get_pins -of_objects [get_cells [$macro getName]] -filter "is_register_clock == 1"]
  for {set count 0} {$count < 6} {incr count} {
    set lead [expr {$register_mean - [dict get [clock_arrivals $pin SS] [get_full_name $pin]]}]
    if {$lead <= $::env(SRAM_BRANCH_LEAD_PS)} break
    set net [[$gate findITerm GCLK] getNet]
    set name "sram_clock_pad_${count}_[$net getName]"
    set pad [odb::dbInst_create $block $pad_master $name]
    set pad_net [odb::dbNet_create $block ${name}_out]
    $pad_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $pad_net
      }
    }
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    set location [$gate getLocation]
    $pad setLocation [lindex $location 0] [expr {[lindex $location 1] + [[$gate getMaster] getHeight]}]
    $pad setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "branch of %s: %d delay buffers, %.1f ps ahead of the register mean at SS" \
    [$macro getName] $count $lead]
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
set ::clock_tree_built 1
read_constraints
report_clock_arrivals 7_cts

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
