source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# The units' places found here set where the spare cell clusters go (5_2_spares).
global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUTPUT)
report_stage 5_1_place
