set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# SPARE CLUSTERS
# Each cluster is marked by a white square at its centre. Labels are drawn only inside gui::show,
# which opens offscreen here and closes when the block is done.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }
}

# Power straps hide the cells at this scale, so they are left out.
set resolution 0.08
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
gui::show {
  dict for {cluster places} $clusters {
    set xs {}
    set ys {}
    foreach {x y} $places {
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    add_label -position [list $x $y] -anchor center -color white -size 12 "\u25a0"
  }
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNG)
} false
