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
# Set again from the trial round of the patch on release 1.2's rebuilt top (runs/release_1_2.rst):
# 366 cells added, 201 released cells removed, none moved or resized, and 989 nets rerouted. The
# top was synthesized against the new partition views, so its netlist and the patch differ from
# release 1.1's (352 added, 194 removed, 942 rerouted in that trial, commit 588719f). Each bound
# leaves about 5% for a rerun's repair to differ. No released cell may move or change size.
[[goal]]
figure = "cells_added"
max = 385

[[goal]]
figure = "cells_removed"
max = 211

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1040

# OWN CHECK FAULTS
# The committed list of removed cells must agree with the plan. A list with a cell dropped fails.
[[fault]]
name = "removed_cell_dropped"
build = "sed -i -f tests/cases/removed_cell_dropped.sed signoff/keymatch-way_enable.removed.toml"
command = "make -o build/keymatch_eco/edits.tcl eco_frozen_check"
says = "differs from the plan's list"
needs = ["build/keymatch_eco/edits.tcl", "build/keymatch_eco/reports/eco_removed.toml"]
release = true
