source $::env(FLOW_DIR)/top/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set block [ord::get_db_block]

# SCAN CHAINS
# The top's own chains use the scan ports that no partition is wired to,
# which stand in the centre channel. Their flops are cut into equal chains
# by x from west to east. Each chain goes out from the end of its slice
# nearest the die centre through the lower half of the spine and comes back
# through the upper half, so that both ends lie near the ports. A half is
# walked in columns, up and down in turn, as wide as gives the shortest such
# walk for its flop density.
proc walk {flops centre outward} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(floor(abs($x - $centre) / $band))}]
    if {!$outward} {
      set column [expr {-$column}]
    }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# Logic that drove a port the chain now drives is swept away, back to the
# first cell that still has a load.
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

set chain_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set to_partition 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set to_partition 1
      }
    }
  }
  if {!$to_partition} {
    lappend chain_bits $bit
  }
}
set chain_bits [lsort -integer $chain_bits]
if {[llength $chain_bits] != $::env(TOP_CHAINS)} {
  error "[llength $chain_bits] free scan ports for $::env(TOP_CHAINS) chains"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set chains $::env(TOP_CHAINS)

file mkdir $::env(REPORTS)
set record [open $::env(REPORTS)/scan_chains.txt w]
puts $record "# chain length scan_in scan_out inverted"
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$length > $::env(CHAIN_LIMIT)} {
    error "chain $chain holds $length flops, over the limit of $::env(CHAIN_LIMIT)"
  }
  set members [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set middle [lindex [lsort -real [lmap flop $members {lindex $flop 2}]] [expr {$length / 2}]]
  set lower {}
  set upper {}
  foreach flop $members {
    if {[lindex $flop 2] < $middle} {
      lappend lower $flop
    } else {
      lappend upper $flop
    }
  }
  set order [concat [walk $lower $centre 1] [walk $upper $centre 0]]
  set bit [lindex $chain_bits $chain]

  set head [$block findBTerm "scan_in\[$bit\]"]
  set previous [$head getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    $head connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  set tail [$block findBTerm "scan_out\[$bit\]"]
  set held [$tail getNet]
  $tail disconnect
  if {$held ne "NULL"} {
    remove_dead_logic $held
  }
  $tail connect $previous

  # Each SDFH stores its input inverted, so a chain of odd length inverts.
  puts $record [format "%d %d scan_in\[%d\] scan_out\[%d\] %s" $chain $length $bit $bit \
    [expr {$length % 2 ? "yes" : "no"}]]
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
  puts [format "SCAN chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, x %.1f to %.1f um" \
    $chain $bit $bit $length [lindex $members 0 1] [lindex $members end 1]]
}
close $record

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] has no scan input"
  }
}

# TIMING-DRIVEN PLACEMENT
# The placer looks at a trial route and swells cells where its demand passes 85% of the
# capacity, so that the spine's logic leaves room for the trunks that pass through it.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 \
  -density $::env(PLACE_DENSITY)

# PORT BUFFERS AND DESIGN RULES
# Every port gets a buffer of its own. The stitched scan_en and the long
# spine nets get their buffers here.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_design

write_db $::env(STAGE_OUTPUT)
report_stage 5_global
