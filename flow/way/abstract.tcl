source $::env(FLOW_DIR)/way/corners.tcl

# ROUTED TIMING
# One corner a session, so that each view keeps its own clock-to-output.
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_constraints

set corner $::env(CORNERS)
write_timing_model -library_name keymatch_way_$corner -cell_name keymatch_way $::env(STAGE_OUTPUT)

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(STAGE_OUTPUT)]/keymatch_way.lef
}
