source $::env(FLOW_DIR)/way/corners.tcl
source $::env(FLOW_DIR)/common/spare_check.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/8_2_route_drc.rpt -verbose 1

global_connect
check_spares
write_db $::env(STAGE_OUTPUT)
