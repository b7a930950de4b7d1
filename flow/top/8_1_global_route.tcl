source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# The router gives clock nets their layers only once it knows the clocks.
set ::clock_tree_built 1
set_wire_rc -clock -layers {M2 M3}
estimate_parasitics -placement
read_constraints

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS)/8_1_congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
report_corners 8_1_before_repair

# Hold waits for the routed repair. Global routes price the clock nets up to 30 ps slow, and hold
# buffers set against that took the key ports 50 ps of setup once routed.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/8_1_congestion_repaired.rpt
check_placement -verbose

global_connect
estimate_parasitics -global_routing
write_db $::env(STAGE_OUTPUT)
report_stage 8_1_global_route
report_corners 8_1_global_route
report_clock_arrivals 8_1_global_route
