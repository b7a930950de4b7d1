# ROUTER VIOLATIONS AGAINST THE PENDING LIST
# Arguments: LEVEL REPORT. The report is the router checker's output on the final layout. Any
# violation fails unless signoff/pending lists LEVEL_flow_drc.
lassign $argv level report
if {$report eq "" || ![file exists $report]} {
  puts "FAIL  router report for $level is missing"
  exit 1
}

set listed 0
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[lindex [split [string trim $line]] 0] eq "${level}_flow_drc"} { set listed 1 }
  }
  close $file
}

set count 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} { incr count }
}
close $file

if {$count > 0 && !$listed} {
  puts "FAIL  $report has $count router violations, not listed as ${level}_flow_drc"
  exit 1
}
puts "pass  $report has $count router violations"
