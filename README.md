# Key-match subsystem

`keymatch` looks up one key per cycle from an 800 Gb/s ingress pipe in a set-associative table
and returns a hit flag, a 12-bit entry index and the key's tag, 15 cycles later. It runs at
1.5625 GHz (640 ps) on ASAP7. Eight hardened way partitions (`keymatch_way`), each with nine
SRAM macros, sit under one top that holds the hasher, the broadcast, the combiner, the
configuration controller and the BIST collector. Updates, register access and BIST arrive as
configuration packets on the key bus.

![Placed top level](doc/layout.png)

## Status

LAYOUT_STATUS

| Target | Limit | Measured | Source |
|---|---|---|---|
TARGET_TABLE

## Using the repository

Required tools: the sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS
signs a level off), OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci` (called by `.ci/run`). It runs the sign-off command's function
checks on both levels, synthesis and placement of both levels at full size, the constraint and
tap checks on the placed databases, and the floorplan and scan target checks.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make way_place`, `make top_place` | synthesis through detailed placement of a level |
| `make way_abstract` | the partition's LEF and Liberty views |
| `make model` | model checks of the update protocol (installs rumur) |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification's structure, budgets, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, packets and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/model_check.rst](doc/model_check.rst): the model checks of the update protocol
- [runs/](runs/): the run table and the records of deciding runs
