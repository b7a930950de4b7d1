# Key-match subsystem

`keymatch` looks up one key per cycle from an 800 Gb/s ingress pipe in a set-associative table
of 4,096 entries and returns a hit flag, a 12-bit entry index and the key's tag, 15 cycles
later. It runs at 1.5625 GHz (640 ps) on ASAP7. Eight hardened way partitions
(`keymatch_way`), each with nine SRAM macros, sit in two rows under one top that holds the
hasher, the broadcast, the combiner, the configuration controller and the BIST collector in a
spine between them. Updates, register access and BIST arrive as configuration packets on the
key bus and are answered on the result bus.

![Routed top level: eight partitions (abstracts) around the spine](doc/layout_top.png)

The routed partition is in [doc/layout_way.png](doc/layout_way.png). Both pictures are drawn by
`make pictures` from the final layouts.

## Status

The RTL is frozen at commit f7f6e40. Both levels are signed off. `make signoff` on a clean clone
of commit ecfe96b rebuilt the partition `keymatch_way` and the top `keymatch` with its eight
copies, gave SIGNOFF PASS at both levels, and passed every own check and flat timing
(runs/top_signoff.rst). The recorded figures in `runs/signoff.csv` come from the whole runs at
commit e1fc0b1 on the same layouts, and `signoff/pending` is empty. Figures marked as estimates
rest on the macros' typical-only timing view or on an activity estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 640 ps (1.5625 GHz), SS 0.63 V 100 C, 5% OCV | partition setup +24.4 ps, hold +7.6 ps (FF); top setup +5.4 ps, hold +4.4 ps; every mode | sign-off `slack` (estimate: typical-only macro view) |
| Uncertainty | 20 ps setup, 8 ps hold | in every SDC | sign-off `sdc` |
| Key input / result output delay | 290 / 255 ps | constrained and met | sign-off `sdc`, `slack` |
| Latency, key-in to result-out | at most 16 cycles | 15 | bench, `FIGURE latency_cycles` |
| Throughput | one lookup per cycle, less one slot per update | 100% with updates to the ways in turn; updates confined to one way cost two slots (listed limit of the single-port fingerprint bank) | bench `workload`, `same_way` |
| SLVT share | at most 32% of cells | 0.0% | `make slvt_share` |
| Idle standard-cell power | at most 15% of full load | 3.1% (estimate: way 0's activity counted for all eight) | `make idle_power` |
| SRAM path setup slack | at least 25 ps, func and bist | 26.9 ps (estimate) | `make sram_slack` |
| BIST of 72 macros | under 10,000 cycles | 5,391 | bench, `FIGURE bist_cycles` |
| BIST pass and fail per macro | a fail bit per macro, read by packet | each of the 72 macros made faulty in turn sets its bit alone; 73 of 73 runs pass | `make bist_macros` |
| Scan chains | at most 800 flops | 584 (partition), 734 (top) | `make way_check top_check` |
| Partition utilization | 62% | 61.7% placed, 63.1% routed | floorplan check, sign-off `placement` |
| Channels between partitions | at most 12 um | 11.12 um | `make top_check` |
| Flat timing across both levels | closes with extracted parasitics | func setup +5.4 ps (SS), hold +2.4 ps (FF); bist +5.4 / +2.3 ps; shift hold +17.7 ps; on the sign-off runs' parasitics | `make flat_timing` |
| Scan shift through every chain | chains shift, macros untouched | 54 chains, 0 mismatches, 0 macro clock edges | `make scan_shift` |
| Static IR drop | 3% per rail, 1% partition and 2% top | partition 0.29%; top 1.52% VDD, 1.69% VSS | sign-off `ir` |
| Routing layers | partition M6, top M7 | met | floorplan checks, sign-off `routing` |
| Sign-off | SIGNOFF PASS per level | partition PASS, top PASS (whole runs) | `signoff run` |

## Open items and limits

- Updates confined to one way under full lookup load cost two slots each, a limit of the
  single-port fingerprint bank (review finding V2 in doc/design_review.rst).
- The project's own final-netlist equivalence proof of the top runs with the checker's control
  rule off, because the rule cannot pair the inverted-storage flops that feed asynchronous clears
  (tools/tools.mk). Sign-off's own `equiv` check passes on the top without that setting.
- No ATPG patterns have been generated; doc/test.rst gives the scan set-up and the patterns the
  key comparators need.
- The top's last incremental global route leaves 162 gcell edges over the router's derated
  capacity at the key bus entry on the west edge (none short of physical tracks). Detailed
  routing is clean there and sign-off's deck passes.
- Sign-off's deck checks a fifth of the top's windows in each run. Three draws have passed, so
  up to three fifths of the top has been checked, and the rest has not.

## Using the repository

Required tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS
signs a level off), OpenROAD and OpenSTA, Verilator, KLayout with its Python module, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | function checks of both levels (lock, design, bench, coverage, mutants), both levels to routed GDS (the partition with its views), constraint and tap checks on the placed databases, floorplan, scan, slack and router checks, final-netlist equivalence |
| `make way_route`, `make top_route` | a level from synthesis to routed GDS |
| `make final_equivalence` | final netlists with scan against the RTL |
| `make own_checks` | scan shift, four-state reset, SLVT share, idle power, SRAM path slack |
| `make flat_timing` | both levels timed flat with extracted parasitics |
| `make signoff` | every level from a clean build to GDS, the sign-off command, the own checks and flat timing (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make model` | model checks of the update protocol (installs rumur) |
| `make pictures` | the layout pictures in doc/ |
| `make handoff` | GDS, netlist, abstract, Liberty and SPEF per corner, constraints of each mode and scan chains of both levels, and the top's bump positions, in `build/handoff`; `make chain_cases` shows the chain writer failing on faulty inputs |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): pipeline, partition micro-architecture, clocking, budgets, floorplans
- [doc/interface.rst](doc/interface.rst): ports, registers, packets, ordering rules, BIST and reset
- [doc/test.rst](doc/test.rst): BIST and scan for the chip test team
- [doc/integration.rst](doc/integration.rst): hand-off views, outline, pins, power, clock and port timing
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes and tests
- [doc/model_check.rst](doc/model_check.rst): model checks of the update protocol
- [runs/](runs/README.rst): the run table and the records of deciding runs
