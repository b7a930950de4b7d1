source $::env(FLOW_DIR)/way/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# The router gives clock nets their layers only once it knows the clocks.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS)/8_1_congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
report_corners 8_1_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/8_1_congestion_repaired.rpt
check_placement -verbose

global_connect
estimate_parasitics -global_routing
write_db $::env(STAGE_OUTPUT)
report_stage 8_1_global_route
report_corners 8_1_global_route
report_clock_arrivals 8_1_global_route
