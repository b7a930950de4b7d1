source $::env(FLOW_DIR)/top/load.tcl

# NETLIST LISTING
# One line for each cell and each connected pin, for the patch planner. Cells without signal pins
# (fill, taps, decaps) are left out, and so are the spare cells, which the RTL does not hold and
# the patch never uses.
set block [ord::get_db_block]
set listing [open $::env(STAGE_OUTPUT) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $listing "port [$bterm getName] [$bterm getIoType] [$net getName]"
  }
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [list [[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "out" : "in"}] [$net getName]]
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind gate
  }
  set box [$inst getBBox]
  puts $listing "cell [$inst getName] [$master getName] $kind [$box xMin] [$box yMin]"
  foreach pin $pins {
    puts $listing "pin [$inst getName] [join $pin { }]"
  }
}
close $listing
