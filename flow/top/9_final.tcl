source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTER CHECK
# The router's checker runs again on the filled layout, fill and supply wires included.
drt::check_drc -output_file $::env(REPORTS)/9_final_drc.rpt

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog $final.v

# EXTRACTION AND TIMING
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
read_constraints
report_stage 9_final
report_corners 9_final
report_clock_arrivals 9_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/9_final.electrical.rpt
