source $::env(FLOW_DIR)/way/corners.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/8_2_route_drc.rpt -verbose 1

global_connect
write_db $::env(STAGE_OUTPUT)
