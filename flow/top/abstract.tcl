source $::env(FLOW_DIR)/top/corners.tcl

# ROUTED TIMING
# One corner a session, so that each view keeps its own clock-to-output. The partitions are timed
# by their own views of the same corner.
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_constraints

set corner $::env(CORNERS)
write_timing_model -library_name keymatch_$corner -cell_name keymatch $::env(STAGE_OUTPUT)

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(STAGE_OUTPUT)]/keymatch.lef
}
