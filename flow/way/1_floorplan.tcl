source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc area_um2 {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# AREA
# Flops count at the size of their scan twin, which replaces them before placement.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# MACRO ROW
# Eight segment banks side by side, the two of a stage facing each other across a channel.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set fp_master [[ord::get_db] findMaster fakeram_256x64]
set fp_height [expr {[$fp_master getHeight] / double($dbu)}]
set channel $::env(STAGE_CHANNEL)
set margin $::env(CORE_MARGIN)
set core_width [expr {8 * $bank_width + 4 * $channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# OUTLINE
# Taps are estimated at one per tap distance in every row; the check after placement counts them.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set taps_per_row [expr {ceil($core_width / $::env(TAP_DISTANCE))}]
set tap_area [expr {$taps_per_row * $core_height / $row_height * [area_um2 $tap_master]}]
set core_height [expr {($cell_area + $macro_area + $tap_area) / $utilization / $core_width}]
set rows [expr {int(ceil($core_height / $row_height / 2.0)) * 2}]

# The fingerprint bank stands in the band below the macro row, with room for rows above and below it.
set least_rows [expr {int(ceil(($bank_height + $fp_height + 4 * $::env(MACRO_HALO)) / $row_height / 2.0)) * 2}]
if {$rows < $least_rows} {
  puts "WARNING: the band below the macro row is too low for the fingerprint bank; $rows rows raised to $least_rows"
  set rows $least_rows
}
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "OUTLINE cells %.1f um2 (%d flops as scan flops), macros %.1f um2, taps about %.1f um2" \
  $cell_area $flops $macro_area $tap_area]
puts [format "OUTLINE core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SEGMENT BANKS
# Bank (stage k, slot s) is found by the indexes in its instance name. Slot 0 is mirrored so that its
# pins, on the west edge of the macro, face slot 1 across the channel.
# The banks' pins sit on M4 tracks when the origin is on the 48 nm track pitch.
set row_top [expr {$margin + $core_height}]
set bank_y [expr {floor(($row_top - $bank_height) / 0.048) * 0.048}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp $::env(BANK_PATTERN) [string map {\\ {}} $name] -> stage slot]} {
    error "bank $name does not match BANK_PATTERN"
  }
  set x [expr {$margin + $stage * (2 * $bank_width + $channel) + $slot * ($bank_width + $channel)}]
  set orient [expr {$slot == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# FINGERPRINT BANK
# It stands under stage 0, below the slot 0 bank, with its pins to the east where the prefilter is.
set fp_y [expr {$bank_y - 2 * $::env(MACRO_HALO) - $fp_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  place_macro -macro_name [$inst getName] -location [list $margin $fp_y] -orientation MY
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $::env(STAGE_OUTPUT)
report_stage 1_floorplan
