source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/common/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# The cells were placed by 5_1_place, and the spare clusters stand fixed among them (5_2_spares).

# SCAN CHAINS
# Flops are cut into equal chains by their place from west to east. Each chain climbs the west half
# of its strip and comes down the east half, in bands walked back and forth, so that it starts and
# ends near its ports on the south edge.
proc walk {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    if {!$upward} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set chains $::env(WAY_CHAINS)
set band 2.16 ;# eight rows
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
file mkdir $::env(REPORTS)
set record [open $::env(REPORTS)/scan_chains.txt w]
puts $record "# chain length scan_in scan_out inverted"
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$length > $::env(CHAIN_LIMIT)} {
    error "chain $chain holds $length flops, over the limit of $::env(CHAIN_LIMIT)"
  }
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set middle [lindex $strip [expr {$length / 2}] 1]
  set west {}
  set east {}
  foreach flop $strip {
    if {[lindex $flop 1] < $middle} { lappend west $flop } else { lappend east $flop }
  }
  set order [concat [walk $west $band 1] [walk $east $band 0]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The port was held low by a buffer behind a tie cell until now. It joins the last flop's output,
  # through a buffer where that net already leaves by another port. The old net keeps the port's
  # name, which sign-off reads as the port, so it goes with its buffer and with the tie as far as
  # nothing else reads them (the tie also holds a clock gate's SE).
  set port [$block findBTerm "scan_out\[$chain\]"]
  set held [$port getNet]
  $port disconnect
  while {$held ne "NULL" && [llength [$held getBTerms]] == 0} {
    set driver ""
    set read 0
    foreach iterm [$held getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { set read 1 }
    }
    if {$read} break
    set next "NULL"
    if {$driver ne ""} {
      if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] was held by [$driver getName], neither a buffer nor a tie"
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $held
    set held $next
  }
  if {[llength [$previous getBTerms]] == 0} {
    $port connect $previous
  } else {
    set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $order end 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  puts $record [format "%d %d scan_in\[%d\] scan_out\[%d\] %s" $chain $length $chain $chain \
    [expr {$length % 2 ? "yes" : "no"}]]
  foreach flop $order {
    puts $record "  [[lindex $flop 0] getName]"
  }
}
close $record

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] has no scan input"
  }
}
puts "SCAN $total flops in $chains chains"

# PORT BUFFERS AND DESIGN RULES
# Every port gets a buffer of its own, and scan_en its buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

global_connect
write_db $::env(STAGE_OUTPUT)
report_stage 5_global
