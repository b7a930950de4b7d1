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
# Set from the trial round of the patch at commit 588719f (runs/eco_way_enable.rst): 352 cells
# added (16 registers, 264 gates of the new cones, 22 hold buffers and 50 buffers and resized
# copies from the patch's own repair), 194 released cells removed, none moved or resized, and 942
# nets rerouted, 615 of them nets whose pins changed and 327 neighbours and clock wires that the
# router moved. Each bound leaves about 5% for a rerun's repair to differ. No released cell may
# move or change size.
[[goal]]
figure = "cells_added"
max = 370

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# OWN CHECK FAULTS
# The committed list of removed cells must agree with the plan. A list with a cell dropped fails.
[[fault]]
name = "removed_cell_dropped"
build = "sed -i -f tests/cases/removed_cell_dropped.sed signoff/keymatch-way_enable.removed.toml"
command = "make -o build/keymatch_eco/edits.tcl eco_frozen_check"
says = "differs from the plan's list"
needs = ["build/keymatch_eco/edits.tcl", "build/keymatch_eco/reports/eco_removed.toml"]
release = true
