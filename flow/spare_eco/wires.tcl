# WIRE SHAPES
# Every shape of a net's routed wire, as {rect LAYER x0 y0 x1 y1} or {via VIA x y}. The path walk
# gives segments and vias with their widths and extensions, but leaves out the router's patches
# (RECT in a DEF). The decoder gives each patch's layer and the point it hangs from, and its four
# offsets are read from the wire's own data, where they follow the patch's opcode in the same order.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Patches
  set anchors {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend anchors [list [$decoder getLayer] {*}[$decoder getPoint]]
    }
  }
  # The low five bits of an entry hold its opcode, and 14 is a patch.
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[llength $anchors] != [llength $offsets]} {
    error "[$net getName]: [llength $anchors] patches decoded, [llength $offsets] in the wire data"
  }
  foreach anchor $anchors offset $offsets {
    lassign $anchor layer x y
    lassign $offset x0 y0 x1 y1
    lappend shapes [list rect $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $shapes
}

# Layers of a net's wire, cut layers of its vias included.
proc wire_layers {net} {
  set layers {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "rect"} {
      dict set layers [[lindex $shape 1] getName] 1
    } else {
      set via [lindex $shape 1]
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}
