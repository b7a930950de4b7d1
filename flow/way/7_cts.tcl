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
# The macros come off the tree and get a branch of their own after it. Their inputs need 50 ps of
# hold, and with the macros on the tree as it was built that took 2,700 buffers in the channels and
# still missed.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set sram_net [[[lindex $macros 0] findITerm clk] getNet]
set sram_gate [driver_of $sram_net]
set root_net [[$sram_gate findITerm CLK] getNet]
set root_gate [driver_of $root_net]
foreach macro $macros {
  [$macro findITerm clk] disconnect
}

# CLOCK TREE
# Low-threshold buffers take the insertion from 290 to 240 ps at SS, which shortens the budget that
# derates take from every port path, and keeps the port registers within 10 ps of the mean.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS)
set_propagated_clock [all_clocks]

# SRAM BRANCH
# The SRAM gate moves beside the root gate and takes its clock from it, and the branch behind it is
# built on its own from the largest low-threshold buffers. The macros are then clocked with the
# registers at every corner, where the tree builder had them 15 ps late at FF.
[$sram_gate findITerm CLK] disconnect
[$sram_gate findITerm CLK] connect $root_net
set box [$root_gate getBBox]
$sram_gate setLocation [$box xMax] [$box yMin]
$sram_gate setOrient [$root_gate getOrient]
foreach macro $macros {
  [$macro findITerm clk] connect $sram_net
}
clock_tree_synthesis -clk_nets [get_nets [$sram_net getName]] -buf_list $::env(SRAM_CLOCK_BUFFERS)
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
