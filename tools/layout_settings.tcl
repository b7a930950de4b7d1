# Router options that the flow's OpenROAD commands cannot express. Every layout stage sources this
# file after the design and constraints are loaded.

# Repair spends area on a failing path, and closes the ends that can meet where others cannot.
# A stage that keeps every released cell (KEEP_PLACEMENT = 1, the way enable ECO) repairs only its
# few hundred new cells, whose area is of no account: at 20 the repair of release 1.3's patch
# stopped 33 ps short with RSZ-9933, further steps costing more area than the price allowed.
set area_per_period 20
if {[info exists ::env(KEEP_PLACEMENT)] && $::env(KEEP_PLACEMENT)} {
  set area_per_period 100
}
set_opt_config -area_per_period $area_per_period -close_reachable 1

# Cures of nets that switching neighbours may disturb are left out where a stage sets NOISE_REPAIR
# to 0. No sign-off limit asks for them, and at the top they strung 7,459 small buffers along the
# broadcast nets over the partitions, which then missed setup by 147 ps.
if {[info exists ::env(NOISE_REPAIR)] && !$::env(NOISE_REPAIR)} {
  set_signoff_parts -noise_cures 0
}

# A stage that must leave every released cell where it stands (the way enable ECO, KEEP_PLACEMENT
# = 1) gives repair_timing these options. By default the repair moves cells along late paths and
# off the supply rails that sag most, locked and dont_touch cells too: it moved three released cells
# of the top one site each in the first patch of release 1.2 (RSZ-9496).
set ::repair_timing_options {}
if {[info exists ::env(KEEP_PLACEMENT)] && $::env(KEEP_PLACEMENT)} {
  set ::repair_timing_options {-skip_cell_moves}
}
