set limit 32.0 ;# percent

proc fail {message} {
  puts "slvt_share: $message"
  exit 1
}

# CELL COUNT
# Fill, decap and tap cells are left out. Spare cells count like any other cell. Every line must be
# one of the forms that write_verilog gives, so that no cell is missed.
proc count_cells {path} {
  if {![file readable $path]} { fail "$path is missing" }
  set file [open $path]
  set cells {all 0 SL 0 spare 0 spare_SL 0}
  set blocks {}
  set modules {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^ (\S+) (\S+) +\(} $line -> master name]} {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
      if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
        dict incr cells all
        dict incr cells $flavour
        if {[regexp {^spare_[a-z]+_\d+_[a-z0-9]+_\d+$} $name]} {
          dict incr cells spare
          if {$flavour eq "SL"} { dict incr cells spare_SL }
        }
      } else {
        dict lappend blocks $master $name
      }
    } elseif {[regexp {^module (\S+) \(} $line -> module]} {
      lappend modules $module
    } elseif {![regexp {^( (input|output|inout|wire|assign) .*;|    \S.*|endmodule|)$} $line]} {
      close $file
      fail "$path:$number: cannot read '$line'"
    }
  }
  close $file
  if {[llength $modules] != 1} { fail "$path holds [llength $modules] modules, not one" }
  if {[dict get $cells all] == 0} { fail "$path holds no standard cell" }
  return [list $cells $blocks [lindex $modules 0]]
}

proc share {cells} {
  expr {100.0 * [dict get $cells SL] / [dict get $cells all]}
}

# BOTH LEVELS
# Each instance of the partition in the top counts with all the partition's cells.
lassign $argv top_path partition_path
lassign [count_cells $top_path] top blocks -
lassign [count_cells $partition_path] partition - partition_name
set placed 0
dict for {master names} $blocks {
  if {[string match fakeram_* $master]} continue
  if {$master ne $partition_name} { fail "$top_path places $master, which $partition_path does not define" }
  set placed [llength $names]
}
if {$placed == 0} { fail "$top_path places no partition" }

set total [dict create]
foreach key {all SL spare spare_SL} {
  dict set total $key [expr {[dict get $top $key] + $placed * [dict get $partition $key]}]
}
puts [format "top        %7d cells  %6d SLVT  %5.1f %%  (%d spare)" [dict get $top all] [dict get $top SL] \
  [share $top] [dict get $top spare]]
puts [format "partition  %7d cells  %6d SLVT  %5.1f %%  (%d spare, %d placed)" [dict get $partition all] \
  [dict get $partition SL] [share $partition] [dict get $partition spare] $placed]
puts [format "spares     %7d cells  %6d SLVT, counted in the cells of both levels" [dict get $total spare] \
  [dict get $total spare_SL]]
set figure [share $total]
puts [format "%-4s both levels %d cells, %d SLVT, %.1f %% against %.0f %%" \
  [expr {$figure <= $limit ? "pass" : "FAIL"}] [dict get $total all] [dict get $total SL] $figure $limit]
exit [expr {$figure > $limit}]
