source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# LEGALIZATION
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
report_stage 6_detail
