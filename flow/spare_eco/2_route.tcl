# LIBRARIES
# The session reads the edited DEF. Holding nets this way in a session read from a routed database
# is known to crash (signoff help closing, ECOs).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/spare_eco/wires.tcl

set block [ord::get_db_block]

# CHANGED NETS
# Their old wires go, stubs to the pins that left them included.
set changed {}
set file [open $::env(SPARE_ECO_CHANGED)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no changed net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name $net
}
close $file

# HELD NETS
# The router moves routed neighbours to make way, whatever their wire type or flag. Every other
# net becomes special, with its shapes as special wires, which the router neither routes nor moves.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire_shapes [wire_shapes $net]
  if {[llength $wire_shapes] > 0} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $wire_shapes {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      } else {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
    incr shapes [llength $wire_shapes]
  }
  $net setSpecial
  incr held
}
puts "held $held nets with $shapes shapes, routing [dict size $changed]: [dict keys $changed]"

# Every special shape, the supply nets' too, to compare after routing.
proc held_shapes {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend found [list [$net getName] [$box getBlockVia] [$box getTechVia] [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}
set before [held_shapes]

# ROUTING
lassign [split $::env(SPARE_ECO_ROUTE_LAYERS) -] bottom top
set_routing_layers -signal $::env(SPARE_ECO_ROUTE_LAYERS)
global_route -verbose
file mkdir $::env(REPORTS)
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(REPORTS)/2_route_drc.rpt -verbose 1

# HELD SHAPES
if {[held_shapes] ne $before} {
  error "the router changed special wires"
}

# ROUTED LAYERS
set allowed $::env(SPARE_ECO_LAYERS)
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    error "$name was not routed"
  }
  set layers [wire_layers $net]
  puts "$name routed on $layers"
  foreach layer $layers {
    if {$layer ni $allowed} {
      error "$name uses $layer, outside $allowed"
    }
  }
}

write_def $::env(STAGE_OUTPUT)
