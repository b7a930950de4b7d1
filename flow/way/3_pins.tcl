source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# STAGE SPANS
# Stage k spans its two segment banks, found by the indexes in their names.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp $::env(BANK_PATTERN) [string map {\\ {}} [$inst getName]] -> stage slot
  set box [$inst getBBox]
  set low [expr {[$box xMin] / double($dbu)}]
  set high [expr {[$box xMax] / double($dbu)}]
  if {![info exists span_low($stage)] || $low < $span_low($stage)} { set span_low($stage) $low }
  if {![info exists span_high($stage)] || $high > $span_high($stage)} { set span_high($stage) $high }
}

# CLOCK
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# SCAN PORTS
# Chain i is stitched in the i-th of equal strips from west to east, entering at the strip's west
# quarter and leaving at its east quarter.
set chains $::env(WAY_CHAINS)
set strip [expr {$die_width / $chains}]
for {set i 0} {$i < $chains} {incr i} {
  place_pin -pin_name "scan_in\[$i\]" -layer M5 -location [list [expr {($i + 0.25) * $strip}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer M5 -location [list [expr {($i + 0.75) * $strip}] 0] -force_to_die_boundary
}

# KEY SEGMENTS
# Key bytes 16k to 16k+15 enter under stage k, whose banks compare them.
foreach stage [lsort [array names span_low]] {
  set names {}
  for {set bit [expr {128 * $stage}]} {$bit < 128 * ($stage + 1)} {incr bit} {
    lappend names "lk_key\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $span_low($stage) $span_high($stage)]
}

# MATCH OUTPUTS
# The match leaves from stage 3, the last of the row, and heads for the egress at the east end of the spine.
set last [lindex [lsort -integer [array names span_low]] end]
set_io_pin_constraint -pin_names [get_ports mt_*] -region [format "bottom:%.3f-%.3f" $span_low($last) $span_high($last)]

# OTHER PORTS
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 \
  -exclude left:* -exclude right:* -exclude top:*

write_db $::env(STAGE_OUTPUT)
report_stage 3_pins
