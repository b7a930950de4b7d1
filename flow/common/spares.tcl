# SPARE CELL CLUSTERS
# Spare cells give the block its capacity for changes of function in metal and vias alone
# (doc/plan.rst, "Spare cells"). This stage serves both levels. It runs after global placement,
# when the units have places, and before the scan stitching, so that the stitching and the clock
# tree take the spare flops as they take any register. Each cluster is put on free sites beside its
# target and fixed there, and the detailed placement legalizes the logic around it.
#
# Targets, from the level's settings:
#   SPARE_UNITS     name=pattern,pattern ...  one cluster at the median place of the unit's cells
#   SPARE_LINES     y,x_first,x_last,pitch ...  clusters along a line, the last place always taken
#   SPARE_CHANNEL_MAX  clusters at a quarter and three quarters of the height of each gap between
#                   two macros no wider than this (um; 0 for none), kept SPARE_PIN_KEEPOUT um off
#                   both macro edges, where the macro pins' hold buffers go
# The record in SPARE_RECORD is what the check after every later stage compares with.
source $::env(STAGE_LOAD)
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spare_check.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)
set vt $::env(SPARE_VT)

# One cluster, row by row from the bottom: two flops with the low tie between them and the gates,
# the high tie for a change that needs a 1, and one gate of each kind a late change most often needs
# (doc/plan.rst).
set cluster_rows {
  {{dff_0 SDFHx1} {tielo_0 TIELOx1} {nand2_0 NAND2x1} {nand2_1 NAND2x1} {buf_0 BUFx2}}
  {{dff_1 SDFHx1} {tiehi_0 TIEHIx1} {nor2_0 NOR2x1} {nor2_1 NOR2x1} {inv_0 INVx1} {inv_1 INVx1}}
  {{and2_0 AND2x2} {or2_0 OR2x2} {aoi22_0 AOI22x1} {oai22_0 OAI22x1} {xor2_0 XOR2x1} {xnor2_0 XNOR2x1}}
}
set cluster_width 0
foreach row $cluster_rows {
  set width 0
  foreach cell $row {
    set master [$db findMaster [lindex $cell 1]_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "no cell [lindex $cell 1]_ASAP7_75t_$vt"
    }
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_rows_count [llength $cluster_rows]

# ROWS
# Rows by their index from the lowest, each a list of segments (macros cut rows into segments) with
# their x span and orientation.
set row_segments {}
set first_y ""
set row_height ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$first_y eq "" || [$box yMin] < $first_y} { set first_y [$box yMin] }
  set row_height [$box dy]
}
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $first_y) / $row_height}]
  dict lappend row_segments $index [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_count [expr {max($row_count, $index + 1)}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_index {y} {
  global first_y row_height
  return [expr {int(floor(($y - $first_y) / double($row_height)))}]
}
proc row_y {index} {
  global first_y row_height
  return [expr {$first_y + $index * $row_height}]
}
# The segment of row INDEX that holds [x0, x1], or "".
proc segment_of {index x0 x1} {
  global row_segments
  if {![dict exists $row_segments $index]} { return "" }
  foreach segment [dict get $row_segments $index] {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} { return $segment }
  }
  return ""
}

# OBSTACLES
# Fixed cells (macros with their halo, taps, port cells) and placement blockages are not crossed.
# Placed logic may be covered: the detailed placement moves it, and the cost below prefers sites
# that global placement left sparse.
set halo [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]
set blocked {}
set logic {}
proc add_interval {var y0 y1 x0 x1} {
  upvar #0 $var table
  for {set index [max_zero [row_index $y0]]} {$index <= [row_index [expr {$y1 - 1}]]} {incr index} {
    dict lappend table $index [list $x0 $x1]
  }
}
proc max_zero {value} { expr {max(0, $value)} }
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock]} {
    add_interval blocked [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] \
      [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
  } elseif {$status in {FIRM FIXED LOCKED COVER}} {
    add_interval blocked [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  } elseif {$status eq "PLACED"} {
    add_interval logic [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_interval blocked [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

proc overlap {table index x0 x1} {
  set total 0
  if {[dict exists $table $index]} {
    foreach interval [dict get $table $index] {
      lassign $interval a b
      set total [expr {$total + max(0, min($b, $x1) - max($a, $x0))}]
    }
  }
  return $total
}

# PLACE SEARCH
# The lowest cost of distance (um) and placed logic covered (um2, twice) over legal origins within
# SPARE_SEARCH um of the target, on the site grid, inside [xmin, xmax] when given.
proc find_place {tx ty {xmin ""} {xmax ""}} {
  global dbu site_width row_height row_count cluster_width cluster_rows_count blocked logic
  set radius [expr {round($::env(SPARE_SEARCH) * $dbu)}]
  set step [expr {4 * $site_width}]
  set half_width [expr {$cluster_width / 2.0}]
  set half_height [expr {$cluster_rows_count * $row_height / 2.0}]
  set best ""
  set best_cost 1e18
  set first_row [max_zero [row_index [expr {$ty - $radius - $half_height}]]]
  set last_row [expr {min($row_count - $cluster_rows_count, [row_index [expr {$ty + $radius}]])}]
  set lo [expr {$tx - $radius - $half_width}]
  set hi [expr {$tx + $radius - $half_width}]
  if {$xmin ne ""} {
    set lo [expr {max($lo, $xmin)}]
    set hi [expr {min($hi, $xmax - $cluster_width)}]
  }
  set lo [expr {int(ceil($lo / double($site_width))) * $site_width}]
  for {set index $first_row} {$index <= $last_row} {incr index} {
    set bottom [row_y $index]
    for {set x $lo} {$x <= $hi} {incr x $step} {
      set x1 [expr {$x + $cluster_width}]
      set free 1
      set covered 0
      for {set k 0} {$k < $cluster_rows_count} {incr k} {
        set segment [segment_of [expr {$index + $k}] $x $x1]
        if {$segment eq "" || ($x - [lindex $segment 0]) % $site_width != 0
            || [overlap $blocked [expr {$index + $k}] $x $x1] > 0} {
          set free 0
          break
        }
        incr covered [overlap $logic [expr {$index + $k}] $x $x1]
      }
      if {!$free} continue
      set cx [expr {$x + $half_width}]
      set cy [expr {$bottom + $half_height}]
      set distance [expr {hypot($cx - $tx, $cy - $ty) / $dbu}]
      set cost [expr {$distance + 2.0 * $covered * $row_height / double($dbu) / $dbu}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $index $distance]
      }
    }
  }
  return $best
}

# TARGETS
proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}
set targets {}

if {$::env(SPARE_CHANNEL_MAX) > 0} {
  set keepout [um $::env(SPARE_PIN_KEEPOUT)]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set channel 0
  foreach left $macros {
    foreach right $macros {
      set gap [expr {[$right xMin] - [$left xMax]}]
      set y0 [expr {max([$left yMin], [$right yMin])}]
      set y1 [expr {min([$left yMax], [$right yMax])}]
      if {$gap < $cluster_width + 2 * $keepout || $gap > [um $::env(SPARE_CHANNEL_MAX)] || $y1 <= $y0} continue
      set x [expr {([$left xMax] + [$right xMin]) / 2}]
      foreach share {0.25 0.75} {
        lappend targets [list channel_$channel $x [expr {round($y0 + $share * ($y1 - $y0))}] \
          [expr {[$left xMax] + $keepout}] [expr {[$right xMin] - $keepout}]]
      }
      incr channel
    }
  }
}

foreach entry $::env(SPARE_UNITS) {
  lassign [split $entry =] unit patterns
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern [split $patterns ,] {
      if {[string match $pattern $name] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "unit $unit: no placed cell matches $patterns"
  }
  set middle [expr {[llength $xs] / 2}]
  lappend targets [list unit_$unit [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
  puts [format "SPARE unit %s: %d cells, median at %.1f %.1f um" $unit [llength $xs] \
    [expr {[lindex $targets end 1] / double($dbu)}] [expr {[lindex $targets end 2] / double($dbu)}]]
}

set line 0
foreach entry $::env(SPARE_LINES) {
  lassign [split $entry ,] y x_first x_last pitch
  set places {}
  for {set x $x_first} {$x <= $x_last + 1e-6} {set x [expr {$x + $pitch}]} {
    lappend places $x
  }
  if {$x_last - [lindex $places end] > $pitch / 2.0} {
    lappend places $x_last
  }
  foreach x $places {
    lappend targets [list line_$line [um $x] [um $y]]
  }
  incr line
}

# CLOCK, SCAN ENABLE AND TIES
# The spare flops hang on the clock net that SPARE_CLOCK_DRIVER (an instance) drives, or on the clock
# port's net where none is named, so that they are sinks of the register tree from the start and no
# unit's clock gate stops them. SE is on scan_en and D on the cluster's low tie.
if {$::env(SPARE_CLOCK_DRIVER) ne ""} {
  set driver [$block findInst $::env(SPARE_CLOCK_DRIVER)]
  if {$driver eq "NULL"} {
    error "no instance $::env(SPARE_CLOCK_DRIVER) to clock the spare flops"
  }
  set clock_net "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { set clock_net [$iterm getNet] }
  }
} else {
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "no clock net for the spare flops or no scan_en net"
}
set sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { incr sinks }
}
puts "SPARE flops clocked by [$clock_net getName] ($sinks sinks), SE on [$scan_enable getName]"

# CREATION
file mkdir [file dirname $::env(SPARE_RECORD)]
set record [open $::env(SPARE_RECORD) w]
puts $record "# spare cells of $level, written by flow/common/spares.tcl"
puts $record "# cluster target x_um y_um"
puts $record "#   instance master x_dbu y_dbu orient tie_net"
set number 0
foreach target $targets {
  lassign $target origin tx ty xmin xmax
  set place [find_place $tx $ty $xmin $xmax]
  if {$place eq ""} {
    error "no free place for a spare cluster within $::env(SPARE_SEARCH) um of [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] ($origin)"
  }
  lassign $place x index distance
  set cluster [format "%02d" $number]
  incr number
  set prefix spare_${level}_${cluster}
  puts $record [format "cluster %s %s %.3f %.3f" $cluster $origin [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set cells {}
  for {set k 0} {$k < $cluster_rows_count} {incr k} {
    set orient [lindex [segment_of [expr {$index + $k}] $x [expr {$x + $cluster_width}]] 2]
    set row_y0 [row_y [expr {$index + $k}]]
    set cx $x
    foreach cell [lindex $cluster_rows $k] {
      lassign $cell kind type
      set master [$db findMaster ${type}_ASAP7_75t_$vt]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $cx $row_y0
      $inst setPlacementStatus FIRM
      incr cx [$master getWidth]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set type [[$inst getMaster] getName]
    if {[string match TIELO* $type]} {
      [$inst findITerm L] connect $tie_net
    } elseif {[string match SDFH* $type]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
    } elseif {![string match TIEHI* $type]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    # Gates and ties are not to be touched by any later step. The flops take their scan input from
    # the stitching and their clock from the tree builder, which both refuse an untouchable cell.
    if {![string match SDFH* $type]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  foreach inst $cells {
    lassign [$inst getLocation] lx ly
    set tie [expr {[string match TIE* [[$inst getMaster] getName]] ? "-" : [$tie_net getName]}]
    puts $record "  [$inst getName] [[$inst getMaster] getName] $lx $ly [$inst getOrient] $tie"
  }
  puts [format "SPARE cluster %s (%s) at %.2f %.2f um, %.1f um from its target" $cluster $origin \
    [expr {$x / double($dbu)}] [expr {[row_y $index] / double($dbu)}] $distance]
}
close $record
puts "SPARE $number clusters of [llength [lindex $cluster_rows 0]]+[llength [lindex $cluster_rows 1]]+[llength [lindex $cluster_rows 2]] cells in $level"

check_spares
global_connect
write_db $::env(STAGE_OUTPUT)
report_stage 5_2_spares
