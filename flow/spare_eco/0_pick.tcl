source $::env(FLOW_DIR)/way/corners.tcl
source $::env(FLOW_DIR)/common/spare_check.tcl
source $::env(FLOW_DIR)/spare_eco/wires.tcl

# TIMING
# The trial's net must be a functional data net, so it is picked in functional mode, where case
# analysis holds scan, test mode and the BIST engine constant and leaves their nets untimed.
set ::clock_tree_built 1
read_spef $::env(STAGE_SPEF)
read_sdc $::env(SPARE_ECO_SDC)
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
check_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_TRIAL_REACH) * $dbu}]
set margin $::env(SPARE_TRIAL_SLACK_PS)
set allowed $::env(SPARE_ECO_LAYERS)

# INVERTER PAIRS
# Each cluster's inv_0 and inv_1 from the record, with the middle of the pair.
set pairs {}
set record [open $::env(SPARE_RECORD)]
while {[gets $record line] >= 0} {
  if {[regexp {^  (spare_\S+_inv_0) } $line -> first]} {
    set second [regsub {_inv_0$} $first _inv_1]
    set box0 [[$block findInst $first] getBBox]
    set box1 [[$block findInst $second] getBBox]
    set x [expr {([$box0 xMin] + [$box1 xMax]) / 2}]
    set y [expr {([$box0 yMin] + [$box1 yMax]) / 2}]
    lappend pairs [list $first $second $x $y]
  }
}
close $record
puts "[llength $pairs] inverter pairs in the spare clusters"

# CANDIDATES
# A net with one driving cell pin and one load pin on logic cells, no spare, port, clock, scan or
# tie among them, whose load lies within reach of a pair.
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  if {[string match spare_* [$net getName]]} continue
  set drivers {}
  set loads {}
  set ruled_out 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [string match TIE* [$master getName]]
        || [[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {SI SE CLK}} {
      set ruled_out 1
      break
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$ruled_out || [llength $drivers] != 1 || [llength $loads] != 1} continue

  set load [lindex $loads 0]
  set box [$load getBBox]
  set lx [expr {([$box xMin] + [$box xMax]) / 2}]
  set ly [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach pair $pairs {
    lassign $pair first second px py
    set distance [expr {hypot($lx - $px, $ly - $py)}]
    if {$distance <= $reach} {
      lappend candidates [list $net $load $pair $distance]
    }
  }
}
puts "[llength $candidates] single-load nets within $::env(SPARE_TRIAL_REACH) um of a pair"

# CHOICE
# The nearest candidate with the setup slack to spare, the worst path through its load counting.
# The whole net is routed again, so its released wire must keep to the layers of the change.
set chosen ""
foreach candidate [lsort -real -index 3 $candidates] {
  lassign $candidate net load pair distance
  set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set layers [wire_layers $net]
  set outside {}
  foreach layer $layers {
    if {$layer ni $allowed} {
      lappend outside $layer
    }
  }
  puts [format "  %-40s %-9s %5.2f um  setup %s  hold %s  %s" [$net getName] [lindex $pair 0] \
    [expr {$distance / $dbu}] $setup $hold $layers]
  if {$setup eq "INF" || $setup < $margin || [llength $outside] > 0} continue
  set chosen [list $net $load $pair $distance $setup $hold]
  break
}
if {$chosen eq ""} {
  error "no net with $margin ps of setup slack and its wire on $allowed lies within reach of a spare pair"
}

# EDITS
lassign $chosen net load pair distance setup hold
lassign $pair first second
set load_inst [[$load getInst] getName]
set load_pin [[$load getMTerm] getName]
set file [open $::env(STAGE_OUTPUT) w]
puts $file "# Picked by flow/spare_eco/0_pick.tcl: [$net getName] to $load_inst/$load_pin through $first and $second"
puts $file [format "# load %.2f um from the pair, setup slack %.1f ps, hold slack %.1f ps (functional mode)" \
  [expr {$distance / $dbu}] $setup $hold]
foreach edit [list \
    [list release $first] \
    [list release $second] \
    [list disconnect $load_inst $load_pin] \
    [list disconnect $first A] \
    [list disconnect $second A] \
    [list connect $first A [$net getName]] \
    [list create ${first}_y] \
    [list connect $first Y ${first}_y] \
    [list connect $second A ${first}_y] \
    [list create ${second}_y] \
    [list connect $second Y ${second}_y] \
    [list connect $load_inst $load_pin ${second}_y]] {
  puts $file $edit
}
close $file
puts "picked [$net getName]: $load_inst/$load_pin through $first and $second"
