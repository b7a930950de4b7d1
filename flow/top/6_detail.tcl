source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

# SETUP REPAIR
# The spine is nearly empty, so no cell is sized down for area. The first
# pass stops early while cross-spine paths look out of reach, and a second
# pass from that state takes up the local logic paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_size_down
repair_timing -setup -setup_margin 0 -skip_size_down

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
report_stage 6_detail

# SPINE CONGESTION
# A trial global route shows whether the spine carries the broadcast. Its
# routes are not kept.
set reports $::env(REPORTS)
global_route -allow_congestion -congestion_report_file $reports/6_detail.congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_detail.routed_setup.rpt
puts [format "TRIAL ROUTE setup_wns_ps %.1f setup_tns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
