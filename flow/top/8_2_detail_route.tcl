source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/8_2_route_drc.rpt -verbose 1

# ROUTED REPAIR
# Clock wires come out up to 30 ps off their estimate once routed, so setup and hold are repaired
# again on extracted parasitics. Changed nets are routed again from the remaining wires.
set ::clock_tree_built 1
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
read_constraints
report_corners 8_2_routed

# BALANCE
# Routed clock wires moved the partitions against each other and against the top's registers by
# up to 25 ps, so the chains are evened out again on extracted parasitics.
global_route -start_incremental
balance_partitions
balance_clock
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/8_2_route_drc.rpt -verbose 1
extract

for {set round 1} {$round <= $::env(ROUTED_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/8_2_route_drc.rpt -verbose 1
  extract
  report_corners 8_2_repair_$round
}

global_connect
write_db $::env(STAGE_OUTPUT)
report_stage 8_2_detail_route
report_clock_arrivals 8_2_detail_route
