include = ["signoff/keymatch.limits.toml", "signoff/keymatch.setup.toml", "signoff/keymatch-way_enable.removed.toml"]
name = "keymatch-way_enable"
design = "designs/keymatch-way_enable.json"

# The power window is the workload's load window unless a run names another (-D window=idle).
[vars]
window = "load"

[files]
synth = "build/eco/synth/keymatch.v"
def = "build/keymatch_eco/final.def"
gds = "build/keymatch_eco/final.gds"

# FROZEN
# The start is release 1.0's routed top as make rebuilds it. Fill and decaps are taken out before
# the patch and placed again after it; the placement check leaves fill aside. The released cells
# that the patch removes are listed in the included file, which make eco_frozen_list writes.
[frozen]
start = "build/keymatch/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# PATCH SIZE
# Set from the first routed round of the patch (runs/eco_way_enable.rst): 269 cells added (16
# registers, 176 gates of the new cones, the rest buffers from repair), 106 removed, none resized
# or moved, and 708 nets rerouted, 490 of them nets whose pins changed and the rest neighbours and
# clock wires that the router moved. The bounds leave room for a few more hold buffers.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

# OWN CHECK FAULTS
# The committed list of removed cells must agree with the plan. A list with a cell dropped fails.
[[fault]]
name = "removed_cell_dropped"
build = "sed -i -f tests/cases/removed_cell_dropped.sed signoff/keymatch-way_enable.removed.toml"
command = "make -o build/keymatch_eco/edits.tcl eco_frozen_check"
says = "differs from the plan's list"
needs = ["build/keymatch_eco/edits.tcl", "build/keymatch_eco/reports/eco_removed.toml"]
release = true
