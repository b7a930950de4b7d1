source $::env(FLOW_DIR)/way/corners.tcl
source $::env(FLOW_DIR)/common/spare_check.tcl
check_spares

set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# EDITS
# One edit a line: release INST, disconnect INST PIN, create NET, connect INST PIN NET. Only spares
# are released, and a released spare loses its dont_touch before its pins are touched. A net keeps
# its dont_touch (the clusters' tie nets have it), which is cleared only while a pin leaves it.
proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $name/$pin"
  }
  return [$inst findITerm $pin]
}

set changed {}
set released {}
set file [open $::env(SPARE_ECO_EDITS)]
while {[gets $file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set arguments [lassign $line verb]
  switch -- $verb {
    release {
      lassign $arguments name
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "release: $name is no spare cell"
      }
      $inst setDoNotTouch 0
      lappend released $name
    }
    disconnect {
      lassign $arguments name pin
      set iterm [find_iterm $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "disconnect: $name/$pin is on no net"
      }
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
      dict set changed [$net getName] 1
    }
    create {
      lassign $arguments name
      if {[$block findNet $name] ne "NULL"} {
        error "create: net $name exists"
      }
      odb::dbNet_create $block $name
      dict set changed $name 1
    }
    connect {
      lassign $arguments name pin net_name
      set iterm [find_iterm $name $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$iterm getNet] ne "NULL"} {
        error "connect: no net $net_name, or $name/$pin is still connected"
      }
      $iterm connect $net
      dict set changed $net_name 1
    }
    default {
      error "edit not understood: $line"
    }
  }
}
close $file
if {[llength [$block getInsts]] != $cells} {
  error "the edits changed the number of cells"
}
puts "[llength $released] spares released, [dict size $changed] nets changed: [dict keys $changed]"

# SPARE CHECK
# The released spares now differ from the record in their flag and pins, and nothing else may. The
# check prints each difference, so its lines are caught, and each must name a released spare.
set ::spare_check_lines {}
rename ::puts ::spare_eco_puts
proc ::puts {args} {
  lappend ::spare_check_lines [lindex $args end]
}
set failed [catch check_spares message]
rename ::puts {}
rename ::spare_eco_puts ::puts
set faults 0
set unexpected {}
foreach line $::spare_check_lines {
  puts $line
  if {[regexp {^SPARE CHECK: ([^/ ]+)} $line -> name]} {
    incr faults
    if {$name ni $released} {
      lappend unexpected $line
    }
  }
}
set count 0
if {$failed && (![regexp {FAIL: (\d+) differences} $message -> count] || $count != $faults)} {
  error "spare check after the edits: $message, of which $faults were printed"
}
if {[llength $unexpected] > 0 || $failed != ([llength $released] > 0)} {
  error "spare check after the edits: $count differences, [llength $unexpected] of them on cells not released"
}
puts "SPARE CHECK: $count differences, all on the released spares $released"

# OUTPUTS
set file [open $::env(SPARE_ECO_CHANGED) w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
write_verilog $::env(SPARE_ECO_NETLIST)
write_def $::env(STAGE_OUTPUT)
