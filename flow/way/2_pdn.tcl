source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 PITCH
# The pairs start at the south edge, and the pitch is shortened from 5.4 um in whole M6 tracks so
# that the last pair also lies in the top rows. At 5.4 um the last VDD strap ended 5 um below the
# north edge, and the channel rows above it drew through one M5 segment.
set block [ord::get_db_block]
set core_height [expr {[[$block getCoreArea] dy] / double([$block getDbUnitsPerMicron])}]
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
set m6_reach [expr {$core_height - $m6_offset - 1.5 * $m6_width - $m6_spacing}]
set m6_pitches [expr {int(ceil($m6_reach / 5.4))}]
set m6_pitch [expr {floor($m6_reach / $m6_pitches / 0.064) * 0.064}]
puts [format "GRID M6 pitch %.3f um over a core %.3f um high" $m6_pitch $core_height]

# CORE GRID
# M1 and M2 follow the rails, M5 and M6 carry the straps, and the block's supply pins are on M6.
# M5 at 2.7 um puts three pairs in every stage channel, where 5.4 um left one, and keeps every
# channel rail within 1.6 um of a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The fakeram supply pins are M4 bars across the whole macro. M5 straps of the macro's own grid cross
# them and join the core's M6 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_OUTPUT)
report_stage 2_pdn
