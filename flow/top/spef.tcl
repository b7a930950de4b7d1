source $::env(FLOW_DIR)/top/corners.tcl

# EXTRACTION
# The kit has one set of extraction rules with a single model, so every corner's file is extracted
# from that model, as the final stage extracts it. The corner's libraries are loaded ahead of the
# platform's settings, whose via resistances count in the libraries' units. Without them the
# partition's nets summed 2.7 Mohm in place of 4.6.
define_process_corner -ext_model_index 0 $::env(CORNERS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
