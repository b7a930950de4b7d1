source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite $::env(PLACE_SITE)]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set way_master [[ord::get_db] findMaster $::env(PARTITION)]
set way_width [ord::dbu_to_microns [$way_master getWidth]]
set way_height [ord::dbu_to_microns [$way_master getHeight]]

# OUTLINE
# Partition origins sit on a 0.432 um grid, the least common multiple of the
# site width and the M2 to M5 track pitches, so every copy lands on track.
set origin_grid 0.432
set column_pitch [expr {ceil(($way_width + $::env(CHANNEL_WIDTH)) / $origin_grid) * $origin_grid}]
set die_width [expr {ceil((3 * $column_pitch + $way_width) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $way_height + $::env(SPINE_HEIGHT)) / $row_height) * $row_height}]
set spine_bottom [expr {ceil(($way_height + $::env(SPINE_MARGIN)) / $row_height) * $row_height}]
set rows [expr {int(floor(($die_height - $way_height - $::env(SPINE_MARGIN) - $spine_bottom) / $row_height))}]
set spine_top [expr {$spine_bottom + $rows * $row_height}]
puts [format "OUTLINE partition %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
  $way_width $way_height [expr {$column_pitch - $way_width}] $die_width $die_height]
puts [format "OUTLINE spine %.3f um between the rows, cells from %.3f to %.3f um (%d rows)" \
  [expr {$die_height - 2 * $way_height}] $spine_bottom $spine_top $rows]

# The partitions must lie inside the core, so the core is the whole die and
# only the rows of the spine are kept.
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

foreach row [$block getRows] {
  set y [ord::dbu_to_microns [[$row getBBox] yMin]]
  if {$y < $spine_bottom - 0.001 || $y > $spine_top - $row_height + 0.001} {
    odb::dbRow_destroy $row
  }
}

# PARTITIONS
# Ways 0 to 3 form the north row from west to east, ways 4 to 7 the south
# row. The south row is mirrored about x so that its pins face the spine too.
foreach entry [partitions] {
  lassign $entry index inst
  set x [expr {($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$die_height - $way_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "PARTITION way %d %s at %.3f %.3f %s" $index [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

write_db $::env(STAGE_OUTPUT)
report_stage 1_floorplan
