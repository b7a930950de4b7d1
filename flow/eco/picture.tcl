set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# PATCH CELLS
set block [ord::get_db_block]
set cells {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  lassign [split $line] kind name
  if {$kind eq "added"} { lappend cells [$block findInst $name] }
}
close $changes

# SPARE CLUSTERS
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}

proc centre_um {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# Labels are dropped unless the GUI runs, which is why both pictures are drawn inside gui::show. It
# opens offscreen here and closes again when the block is done. A cell is smaller than a pixel of the
# whole top, and each is marked by a red dot at its centre instead of its outline.
gui::show {
  set micron [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    add_label -position [list $x $y] -anchor center -color red -size 6 "\u25cf"
    lappend xs $x
    lappend ys $y
  }

  # A white square marks each spare cluster. Its places are kept apart from the patch cells', which
  # set the zoom below.
  dict for {cluster members} $clusters {
    set member_xs {}
    set member_ys {}
    foreach member $members {
      lassign [centre_um $member] x y
      lappend member_xs $x
      lappend member_ys $y
    }
    add_label -position [list [expr {[tcl::mathop::+ {*}$member_xs] / [llength $member_xs]}] \
      [expr {[tcl::mathop::+ {*}$member_ys] / [llength $member_ys]}]] -anchor center -color white -size 9 "\u25a0"
  }

  # WHOLE TOP
  set width 4000
  if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $::env(PNG)

  # SPINE ZOOM
  # The zoom spans the middle nine tenths of the cells in x because a few of the repair's buffers
  # sit far out along the spine. Routing is left out, as it hides the cells at this scale.
  set xs [lsort -real $xs]
  set last [expr {[llength $xs] - 1}]
  set margin 15
  set area [list \
    [expr {[lindex $xs [expr {round(0.05 * $last)}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[lindex $xs [expr {round(0.95 * $last)}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  puts "zoom area $area"
  set hidden {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend hidden -display_option [list Layers/[$layer getName] false]
    }
  }
  save_image -area $area -width 1000 {*}$hidden $::env(ZOOM_PNG)
} false
