# SPARE CELL CHECK
# Compares every spare cell with the record that the stage which created the clusters wrote
# (flow/common/spares.tcl): the same master, place, orientation and fixed status, every gate input
# and flop D on the cluster's low tie net, that net driven by the cluster's low tie alone, no gate or
# tie output wired, and gates and ties untouchable where the database keeps that flag (a DEF does
# not). A spare that is missing, added, moved, resized or rewired stops the flow with an error that
# names it. Layout stages call it through report_stage, the standalone check on a DEF through
# scripts/check_spares.tcl.
proc check_spares {{record_file ""} {check_flags 1}} {
  if {$record_file eq ""} {
    set record_file $::env(SPARE_RECORD)
  }
  set block [ord::get_db_block]
  if {![file exists $record_file]} {
    error "SPARE CHECK FAIL: no record $record_file"
  }
  set record [open $record_file]
  set expected {}
  set clusters 0
  while {[gets $record line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^cluster } $line]} {
      incr clusters
    } elseif {[regexp {^  (\S+) (\S+) (-?\d+) (-?\d+) (\S+) (\S+)$} $line -> name master x y orient tie]} {
      dict set expected $name [list $master $x $y $orient $tie]
    } else {
      close $record
      error "SPARE CHECK FAIL: record line not understood: $line"
    }
  }
  close $record
  if {$clusters == 0 || [dict size $expected] == 0} {
    error "SPARE CHECK FAIL: $record_file lists no spare cell"
  }

  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $expected $name]} {
      lappend faults "$name is not in the record"
    }
  }
  dict for {name fields} $expected {
    lassign $fields master x y orient tie
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      lappend faults "$name is $now, not $master"
    }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
      lappend faults "$name moved from $x $y $orient to $nx $ny [$inst getOrient]"
    }
    # The database calls a fixed cell FIRM (FIXED in a DEF).
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set flop [string match SDFH* $master]
    if {$check_flags && !$flop && ![$inst isDoNotTouch]} {
      lappend faults "$name is no longer dont_touch"
    }
    if {[string match TIE* $master]} {
      if {[string match TIELO* $master]} {
        set net [[$inst findITerm L] getNet]
        set wanted [regsub {_tielo_\d+$} $name _tie_lo]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
          lappend faults "$name does not drive $wanted"
        } else {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
              lappend faults "$wanted has a second driver [[$iterm getInst] getName]"
            }
            if {![string match spare_* [[$iterm getInst] getName]]} {
              lappend faults "$wanted reaches [[$iterm getInst] getName]"
            }
          }
        }
      } elseif {[[$inst findITerm H] getNet] ne "NULL"} {
        lappend faults "$name drives [[[$inst findITerm H] getNet] getName]"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$flop} {
        if {$pin eq "D" && ($net eq "NULL" || [$net getName] ne $tie)} {
          lappend faults "$name/D is not on $tie"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getName] ne $tie} {
          lappend faults "$name/$pin is not on $tie"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend faults "$name/$pin drives [$net getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "SPARE CHECK: $fault"
    }
    error "SPARE CHECK FAIL: [llength $faults] differences from $record_file"
  }
  puts "SPARE CHECK PASS: $clusters clusters, [dict size $expected] spare cells as created"
}
