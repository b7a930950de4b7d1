source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND MESH
# M8 and M9 run over the whole die and carry only power. The spine's rails
# reach M8 through M5 straps, which keeps M6 free for the long horizontal
# nets. Stacked V6 and V8 cuts are spread to the sign-off deck's spacing,
# which is wider than the technology LEF's. The M5 to M8 stacks keep to two
# rows of cuts. An M8 strap stands every 5 um, and under each the stacks'
# M6 pads break the horizontal tracks every 5.4 um: with six rows the long
# spine nets overflowed the router's M6 capacity along those lines. The full
# width of an M8 strap also left V7 cuts outside their M7 pads.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset $::env(MESH_OFFSET)
add_pdn_stripe -grid top -layer M9 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset $::env(MESH_OFFSET)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition brings its supply on M6 straps. Dense M7 straps over it join
# them to M8 straps of its own, about three times as close as the mesh's,
# which they replace over the partition. Sign-off's drop analysis feeds a
# partition at the middle of its pins, and with M7 at 5.4 um under the
# mesh's M8 it read 3.7% on VDD and 4.0% on VSS. The grids keep their M8
# 1 um inside the partitions, away from the pins and the spine.
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(PARTITION)] getHeight]]
set mesh_pitch $::env(PARTITION_MESH_PITCH)
set mesh_width $::env(PARTITION_MESH_WIDTH)
set mesh_pairs [expr {int(floor(($partition_height - 2.0 - $mesh_pitch / 2 - $mesh_width) / $mesh_pitch)) + 1}]
foreach orient [lsort -unique [lmap entry [partitions] {[lindex $entry 1] getOrient}]] {
  set grid partitions_$orient
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $::env(PARTITION) -orient $orient -halo 0
  add_pdn_stripe -grid $grid -layer M7 -width $::env(PARTITION_STRAP_WIDTH) \
    -pitch $::env(PARTITION_STRAP_PITCH) -offset 1.0
  add_pdn_stripe -grid $grid -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {1.0 + $mesh_width / 2}] -number_of_straps $mesh_pairs
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# BUMPS
# Bumps of one supply stand BUMP_PITCH apart in x and y, and the two supplies
# are staggered by half a pitch. A bump feeds every M9 strap of its net that
# runs under its pad, so sign-off gets a feed point every 4 um along each
# such strap. One point a bump would overstate the drop near it.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pitch $::env(BUMP_PITCH)
set half_pad [expr {$::env(BUMP_SIZE) / 2.0}]
set columns [expr {int(floor($die_width / $pitch))}]
set lines [expr {int(floor($die_height / $pitch))}]
set x0 [expr {($die_width - ($columns - 0.5) * $pitch) / 2.0}]
set y0 [expr {($die_height - ($lines - 0.5) * $pitch) / 2.0}]

# A pad centred between two straps of its net lands on both.
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set sources [open $::env(REPORTS)/power_sources.toml w]
puts $sources "\[power\]"
set bump_list [open $::env(REPORTS)/bumps.txt w]
puts $bump_list "# net x_um y_um pad_um"
foreach net {VDD VSS} shift {0.0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set midpoints {}
  for {set k 1} {$k < [llength $straps]} {incr k} {
    lappend midpoints [expr {([lindex $straps [expr {$k - 1}]] + [lindex $straps $k]) / 2.0}]
  }
  set points {}
  set bumps 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set bump_x [nearest $midpoints [expr {$x0 + ($i + $shift) * $pitch}]]
      set bump_y [expr {$y0 + ($j + $shift) * $pitch}]
      if {$bump_x + $half_pad > $die_width || $bump_y + $half_pad > $die_height} {
        continue
      }
      incr bumps
      puts $bump_list [format "%s %.3f %.3f %g" $net $bump_x $bump_y $::env(BUMP_SIZE)]
      foreach x $straps {
        if {abs($x - $bump_x) > $half_pad - 1.0} {
          continue
        }
        for {set dy [expr {2.0 - $half_pad}]} {$dy < $half_pad} {set dy [expr {$dy + 4.0}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $dy}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "BUMPS $net: $bumps bumps, [llength $points] feed points on [llength $straps] M9 straps"
}
close $sources
close $bump_list

write_db $::env(STAGE_OUTPUT)
report_stage 2_pdn
