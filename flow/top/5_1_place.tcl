source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

# FIRST PLACEMENT
# A placement by wire length alone gives the flops their places for the chains, and the units theirs
# for the spare clusters (5_2_spares).
global_placement -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUTPUT)
report_stage 5_1_place
