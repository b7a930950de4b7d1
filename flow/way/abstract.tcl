source $::env(FLOW_DIR)/common/load.tcl

set corner $::env(CORNER)
estimate_parasitics -placement
write_timing_model -library_name keymatch_way_$corner -cell_name keymatch_way $::env(STAGE_OUTPUT)

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(STAGE_OUTPUT)]/keymatch_way.lef
}
