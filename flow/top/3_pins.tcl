source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# SPINE AND CHANNELS
set spine_bottom 1e9
set spine_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set spine_top [expr {max($spine_top, [ord::dbu_to_microns [$box yMax]])}]
}

set way_of_inst [dict create]
set south_row {}
foreach entry [partitions] {
  lassign $entry index inst
  dict set way_of_inst [$inst getName] $index
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMax]] < $spine_bottom} {
    lappend south_row [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set south_row [lsort -real -index 0 $south_row]
set channels {}
for {set i 1} {$i < [llength $south_row]} {incr i} {
  lappend channels [list [lindex $south_row [expr {$i - 1}] 1] [lindex $south_row $i 0]]
}

# Pins keep half a micron from the partitions' corners and the channel walls.
proc span {low high} {
  format "%.3f-%.3f" [expr {$low + 0.5}] [expr {$high - 0.5}]
}

proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}

# KEY AND RESULT BUSES
# The key bus is spread evenly over the spine's height in bit order, taking
# the horizontal layers in turn. Placed for wire length, its 537 pins had
# gathered in the middle 39 um at two tracks apart, and their wires and those
# of the ingress registers overflowed the router's capacity there.
proc bit_order {ports} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b index_b
    if {$name_a ne $name_b} {
      return [string compare $name_a $name_b]
    }
    expr {[scan $index_a %d] - [scan $index_b %d]}
  }}} $ports
}

proc spread_pins {ports x low high} {
  set layers $::env(IO_PLACER_H)
  set count [llength $ports]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach port [bit_order $ports] {
    set y [expr {$low + ($index + 0.5) * $step}]
    place_pin -pin_name $port -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "PINS %d ports from y %.1f to %.1f um, %.3f um apart" $count $low $high $step]
}

spread_pins [port_names key_*] 0.0 [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]
set_io_pin_constraint -pin_names [port_names res_*] -region right:[span $spine_bottom $spine_top]

# SOUTH EDGE
# A partition's scan port takes the channel nearest to its pin on the
# partition, which keeps its wire down the channel short. The clock, reset,
# test and BIST ports and the top's own chains take the centre channel, and
# the clock stands in its middle.
set centre_channel [lindex $channels [expr {[llength $channels] / 2}]]
set channel_ports [dict create]
dict set channel_ports [lsearch -exact $channels $centre_channel] \
  [concat [port_names rst_n] [port_names scan_en] [port_names test_mode] [port_names bist_*]]
foreach port [concat [port_names scan_in*] [port_names scan_out*]] {
  set pin_x ""
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[dict exists $way_of_inst [[$iterm getInst] getName]]} {
        set box [$iterm getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set chosen [lsearch -exact $channels $centre_channel]
  if {$pin_x ne ""} {
    set nearest 1e9
    for {set i 0} {$i < [llength $channels]} {incr i} {
      lassign [lindex $channels $i] low high
      set distance [expr {abs(($low + $high) / 2.0 - $pin_x)}]
      if {$distance < $nearest} {
        set nearest $distance
        set chosen $i
      }
    }
  }
  dict lappend channel_ports $chosen $port
}
dict for {index ports} $channel_ports {
  set_io_pin_constraint -pin_names $ports -region bottom:[span {*}[lindex $channels $index]]
  puts "PINS channel $index: [llength $ports] ports"
}

set clock_x [expr {([lindex $centre_channel 0] + [lindex $centre_channel 1]) / 2.0}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $clock_x 0] -force_to_die_boundary

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance 2 -min_distance_in_tracks

# PLACEMENT REGIONS
# Registers are found by their module's instance name. Synthesis leaves the
# logic between them without such names, so a region also takes the cells
# that feed only its registers, back to the next register or port. Logic
# shared with other places and the repair buffers stay free.
array set claimed {}

proc fan_in_cone {registers} {
  global claimed
  array set inside {}
  foreach inst $registers {
    set inside([$inst getId]) 1
  }
  set cone {}
  set pending $registers
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[info exists claimed([$source getId])] || [$master isSequential] || [$master isBlock]} {
          continue
        }
        if {[drives_only $source inside]} {
          set claimed([$source getId]) 1
          set inside([$source getId]) 1
          lappend cone $source
          lappend pending $source
        }
      }
    }
  }
  return $cone
}

proc drives_only {inst members} {
  upvar $members inside
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![info exists inside([[$load getInst] getId])]} {
        return 0
      }
    }
  }
  return 1
}

proc matching_registers {patterns} {
  global block
  set registers {}
  foreach inst [$block getInsts] {
    set instance_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance_name]} {
        lappend registers $inst
        break
      }
    }
  }
  return $registers
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc with_cones {registers} {
  global claimed
  foreach inst $registers {
    set claimed([$inst getId]) 1
  }
  concat $registers [fan_in_cone $registers]
}

proc make_region {name members low high {bottom ""} {top ""}} {
  global block spine_bottom spine_top
  if {$bottom eq ""} {
    set bottom $spine_bottom
    set top $spine_top
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $low] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $high] [ord::microns_to_dbu $top]
  set registers 0
  foreach inst $members {
    $region addInst $inst
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  puts [format "REGION %s: %d registers and %d cells of logic, %.1f um2, x %.1f to %.1f um, y %.1f to %.1f um" \
    $name $registers [expr {[llength $members] - $registers}] [cell_area $members] $low $high $bottom $top]
}

proc region_width {members} {
  global spine_bottom spine_top
  expr {max($::env(REGION_MIN_WIDTH), [cell_area $members] / $::env(REGION_DENSITY) / ($spine_top - $spine_bottom))}
}

proc single_input {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  expr {$inputs == 1 && ![$master isSequential]}
}

# Cells that a register drives, through buffers and inverters: partition
# pins and the next registers.
proc driven {inst} {
  set pins {}
  set registers {}
  set pending [list $inst]
  set depth 0
  while {[llength $pending] > 0 && $depth < 4} {
    set next {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set master [[$load getInst] getMaster]
          if {[$master isBlock]} {
            lappend pins $load
          } elseif {[$master isSequential]} {
            lappend registers [$load getInst]
          } elseif {[single_input $master]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set pending $next
    incr depth
  }
  list $pins $registers
}

# WEST AND EAST ENDS
# The key-in registers stand next to the key pins and the result-out
# registers next to the result pins, each in a band as high as the spine
# and as wide as its cells need at REGION_DENSITY.
set west [with_cones [matching_registers $::env(WEST_REGISTERS)]]
make_region ingress $west 0.0 [region_width $west]
set east [with_cones [matching_registers $::env(EAST_REGISTERS)]]
make_region result $east [expr {$die_width - [region_width $east]}] $die_width

# BROADCAST BANK
# Each bank register drives the same pin of all partitions, whose pins lie
# under the stage that reads them. A register stands best midway between its
# westmost and eastmost pin, so the bank is cut into bands by that midpoint.
# A band stands in the middle of the spine, as high as its cells need at
# BANK_DENSITY. Each register starts a trunk that runs along the spine, so a
# band packed as densely as the ingress put all those trunks into a few um of
# height, where they overflowed the router's capacity on M4 and M6.
set band $::env(BANK_BAND)
set bands [dict create]
foreach inst [matching_registers $::env(BANK_REGISTERS)] {
  lassign [driven $inst] pins registers
  # A bank stage ahead of the one that drives the pins goes with its successor.
  if {[llength $pins] == 0} {
    foreach register $registers {
      set pins [concat $pins [lindex [driven $register] 0]]
    }
  }
  set xs {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[llength $xs] == 0} {
    set middle [expr {$die_width / 2.0}]
  } else {
    set xs [lsort -real $xs]
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  }
  dict lappend bands [expr {int(floor($middle / $band))}] $inst
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
foreach index [lsort -integer [dict keys $bands]] {
  set members [with_cones [dict get $bands $index]]
  set low [expr {$index * $band}]
  set height [expr {min($spine_top - $spine_bottom, max(2.0, [cell_area $members] / $::env(BANK_DENSITY) / $band))}]
  make_region broadcast_$index $members $low [expr {$low + $band}] \
    [expr {$spine_middle - $height / 2.0}] [expr {$spine_middle + $height / 2.0}]
}

write_db $::env(STAGE_OUTPUT)
report_stage 3_pins
