# STAGE SLACK AGAINST THE PENDING LIST
# Arguments: LEVEL SUMMARY... Each summary is a stage report of the flow. Negative setup or hold
# slack fails unless signoff/pending lists LEVEL_flow_slack.
set level [lindex $argv 0]
set summaries [lrange $argv 1 end]
if {[llength $summaries] == 0} {
  puts "no stage summary given for $level"
  exit 1
}

set listed 0
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[lindex [split [string trim $line]] 0] eq "${level}_flow_slack"} { set listed 1 }
  }
  close $file
}

set failures 0
foreach summary $summaries {
  if {![file exists $summary]} {
    puts "FAIL  $summary is missing"
    incr failures
    continue
  }
  set figures {}
  set file [open $summary]
  while {[gets $file line] >= 0} {
    if {[llength $line] == 2} { dict set figures {*}$line }
  }
  close $file
  foreach key {setup_wns_ps hold_wns_ps} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      puts "FAIL  $summary has no $key"
      incr failures
      continue
    }
    set value [dict get $figures $key]
    if {$value < 0 && !$listed} {
      puts "FAIL  $summary $key $value, not listed as ${level}_flow_slack"
      incr failures
    } else {
      puts "pass  $summary $key $value"
    }
  }
}
exit [expr {$failures ? 1 : 0}]
