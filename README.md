# Key-match subsystem

`keymatch` looks up one key per cycle from an 800 Gb/s ingress pipe in a set-associative table
of 4,096 entries and returns a hit flag, a 12-bit entry index and the key's tag, 15 cycles
later. It runs at 1.5625 GHz (640 ps) on ASAP7. Eight hardened way partitions
(`keymatch_way`), each with nine SRAM macros, sit in two rows under one top that holds the
hasher, the broadcast, the combiner, the configuration controller and the BIST collector in a
spine between them. Updates, register access and BIST arrive as configuration packets on the
key bus and are answered on the result bus.

![Routed top level of release 1.3: eight partitions (abstracts) around the spine, the way enable patch's cells in red and the spare clusters as white squares](doc/layout_top.png)

The picture is release 1.3's patched top, drawn by `make pictures`. A red dot marks each of the
way enable patch's 354 cells and a white square each of the top's 32 spare clusters. Most patch
cells sit in the middle of the spine, which [doc/layout_eco_zoom.png](doc/layout_eco_zoom.png)
shows without routing. The routed partition, with its 19 clusters marked, is in
[doc/layout_way.png](doc/layout_way.png).

## Status

**Release 1.3 is commit dd5926d.** It puts spare cells into the base layers of the partition and
of the top, so that a change of function found after the base layers are made can be wired in
metal and vias alone. Each cluster holds 17 cells (gates of ten kinds, two scan flops and its
ties), with every input tied low and every gate output open. The partition holds 19 clusters
(323 cells, 40.7 um2) and the top 32 (544 cells), placed beside the control units, along the logic
rows and in the segment channels (doc/plan.rst, Spare cells). No logic cell lies more than
27.4 um from a cluster with a free cell of each kind in the partition and 35.8 um at the top,
against aims of 30 and 40 um. A trial on a copy of the routed partition wired an inverter pair of
one cluster into a data net with four nets routed again on M1 to M3, and sign-off's frozen check
of the base layers passed (doc/integration.rst, Metal-only changes). Both levels were rebuilt by
their flows, and release 1.1's way enable ECO was applied again to the rebuilt top
(runs/release_1_3.rst).

`make -k -j 2 release` on a fresh clone of dd5926d, placed beside the project's checkout so that
the lock was compared, built both levels and the patched top to GDS and gave SIGNOFF PASS under
the release bars at the partition `keymatch_way` (30 checks, 9 release faults) and at the patched
top `keymatch-way_enable` (32 checks, frozen and goals included, 1 release fault). The kernel's
memory limit killed that run's top sign-off while other runs shared the machine; the same
`signoff run signoff/keymatch.toml --release` was run again by hand in the clone and gave SIGNOFF
PASS at `keymatch` (31 checks, 9 release faults). The patched top's own checks, flat timing and
equivalence then ran in the clone and passed (runs/release_1_3.rst). The
goals hold at 47.4 mW for the partition and 422.1 and 422.4 mW for the tops.

The testbench and models of commit b15583a are locked and did not change. The open items are
kept in `signoff/pending`, which the lock's list allows; the lock's `tb/pending` is not copied,
since sign-off refuses both lists side by side.

Each release rebuilds from a clone of its own commit with `make -k -j 2 release`, placed beside
the project's checkout so that the lock check finds the lock: release 1.2 from dc2d389 (per-macro
clock gating, runs/release_1_2.rst), release 1.1 from 8eb4bd1 (the register `WAY_ENABLE`, a
functional ECO of the routed top, runs/release_1_1.rst) and release 1.0 from 6003ec3
(runs/release_1_0.rst). Their checkouts carry their own bench and limits.

One target of the requirements is missed and stands in `signoff/pending`: updates confined to
one way. Figures marked as estimates rest on the macros' typical-only timing view or on an
activity estimate. The release 1.3 figures below come from the release run of dd5926d, and
release 1.2's from runs/release_1_2.rst.

| Target | Limit | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|---|
| Clock | 640 ps (1.5625 GHz), SS 0.63 V 100 C, 5% OCV | partition setup +8.4 ps, hold +7.4 ps (FF); patched top +1.9 / +8.7 ps; top +11.0 / +8.6 ps | partition +16.9 / +7.7 ps; patched top +6.7 / +7.4 ps; top +4.7 / +8.3 ps; every mode | sign-off `slack` (estimate: typical-only macro view) |
| Uncertainty | 20 ps setup, 8 ps hold | in every SDC | in every SDC | sign-off `sdc` |
| Key input / result output delay | 290 / 255 ps | constrained and met | constrained and met | sign-off `sdc`, `slack` |
| Latency, key-in to result-out | at most 16 cycles | 15 | 15 | bench, `FIGURE latency_cycles` |
| Throughput | one lookup per cycle, less one slot per update | met at 100% with updates to the ways in turn; **missed** for updates confined to one way, two slots each | the same (pending row `same_way_updates`) | bench `workload`, `same_way` |
| Power at the workload (goal) | partition at most 50.0 mW, tops at most 445 mW | 47.22 mW; patched top 420.3 mW; top 420.2 mW | 47.37 mW; patched top 422.4 mW; top 422.1 mW | sign-off `power`, `goals` (estimate: typical-only macro view and flat macro allowance) |
| SLVT share | at most 32% of cells | 0.0% | 0.0% (spares counted) | `make slvt_share` |
| Idle standard-cell power | at most 15% of full load | 2.9% | 3.3% (spares included) | `make eco_own_checks` (estimate: way 0's activity for all eight) |
| SRAM path setup slack | at least 25 ps, func and bist | 36.4 ps; macro gate enables 150.9 ps | 42.6 ps; macro gate enables 153.5 ps | `make sram_slack` (estimate) |
| Macro input hold at FF | kept from release 1.2 | 15.2 ps | 14.5 ps | `make macro_clock_figures` (estimate) |
| BIST of 72 macros | under 10,000 cycles | 5,391 | 5,391 | bench, `FIGURE bist_cycles` |
| BIST pass and fail per macro | a fail bit per macro, read by packet | 73 of 73 runs pass | 73 of 73 runs pass | `make bist_macros` |
| Scan chains | at most 800 flops | 584 (partition), 742 (patched top) | 590, 753, with 38 and 64 spare flops | `make way_check eco_checks` |
| Partition utilization | 62% | 61.7% placed, 63.3% routed | 61.9% placed, 63.5% routed, spares included | floorplan check, sign-off `placement` |
| Spare cells | clusters in both levels' base layers | none | 19 clusters (323 cells) a partition, 32 (544) at the top; distance 27.4 um (aim 30) and 35.8 um (aim 40) | `make spare_checks spare_distance_way spare_distance_eco` |
| Metal-only change | shown on a copy with the base layers frozen | -- | inverter pair wired in with 4 nets rerouted on M1 to M3; frozen, routing, drc, lvs, equiv and timing pass | `make spare_trial_signoff` |
| Channels between partitions | at most 12 um | 11.12 um | 11.12 um | `make top_check` |
| Flat timing across both levels | closes with extracted parasitics | func +15.2 / +1.7 ps; bist +15.9 / +1.3 ps; shift hold +16.7 ps | func +6.6 / +2.0 ps; bist +6.6 / +3.0 ps; shift hold +16.3 ps | `make eco_flat_timing` |
| Scan shift through every chain | chains shift, macros untouched | 54 chains, 806 cycles, 0 mismatches, 0 macro clock edges | 54 chains, 817 cycles, 0 mismatches, 0 macro clock edges, 368 spare flops among them | `make eco_own_checks` |
| Static IR drop | 3% per rail, 1% partition and 2% top | partition 0.37%; patched top 1.51% VDD, 1.47% VSS | partition 0.26%; patched top 1.46% VDD, 1.58% VSS | sign-off `ir` |
| DRC windows checked | every window of the die | partition 228 of 252 (90%) in 45 draws; patched top 518 of 2,590 | partition 223 of 252 (88%) in 41 draws; patched top 518 of 2,590 | sign-off `drc`, `make drc_draws` |
| Routing layers | partition M6, top M7 | met | met | floorplan checks, sign-off `routing` |
| Outline | partition at most 23,280 um2, top at most 251,170 um2 | 175.93 x 132.30 um (23,275 um2); 737.10 x 340.74 um (251,159 um2) | the same | sign-off `goals` |
| Global routing | no overflow | every final global route within what detailed routing can fill | the same | stage logs |
| Sign-off | SIGNOFF PASS per level | partition, top and patched top PASS under the release bars | partition, top and patched top PASS under the release bars, with the lock compared | `make release` |

## Open items and limits

- Missed: updates confined to one way under full lookup load take two slots each against one,
  as doc/interface.rst (Updates and their ordering) gives: from the third on, every such update is
  refused once. The `same_way` run's bursts of 16 and 12 updates, whose idle cycles empty the
  pending entries, take 1.82 slots each (0.821 refusals per accepted update, its
  `FIGURE slots_per_update`). Each insert or delete needs a
  read and a write of the single-port 256x64 fingerprint bank, which has no write mask and which
  every lookup in every way reads. Pending entries with a bypass, write-back in a refused update's
  own slot, and the interface's rule for ways taken in turn were tried; with the ways in turn the
  workload runs at 100% (review findings V2 and C2 in doc/design_review.rst).
- The project's own final-netlist equivalence proof of the top runs with the checker's control
  rule off, because the rule cannot pair the inverted-storage flops that feed asynchronous clears
  (tools/tools.mk). Sign-off's own `equiv` check passes on the top without that setting.
- No ATPG patterns have been generated; doc/test.rst gives the scan set-up and what the patterns
  for the logic around the macros must do.
- Sign-off's deck checks a fifth of each level's windows in a run, weighted by their content.
  On release 1.3's layouts 40 further draws covered 223 of the partition's 252 windows (88%,
  against the aim of 90%), and the patched top got no draw beyond its release run's 518 of 2,590
  windows (20%), since a draw of the top takes about three hours beside other runs. No marker lies
  outside the rules that stock blocks break too, which are not judged (runs/release_1_3.rst). The
  rest of the layout has not been checked by the deck.
- The margins are thin, and some fell with the rebuild (runs/release_1_3.rst): the top's own
  setup is +4.7 ps (release 1.2: +11.0) and flat func setup +6.6 ps (+15.2), both on the hasher's
  input path from `u_ingress.beat_insert`, which synthesis met with 0 ps to spare; flat hold at
  FF is +2.0 ps (func) on the top's key inputs, although the layout holds them to 12 ps more. The
  partition (+16.9 ps) and the patched top (+6.7 ps) gained setup. The macros have a typical-only
  timing view, so every slack through a macro is an estimate. The macro clock pins land -14 to
  +7 ps from the partition's register mean at SS and -6 to +11 ps at FF; the branches are aimed
  on the clock tree stage's estimate, and no rule bounds the final figure.
- The way enable patch depends on the top's placement: on the tops that release 1.3 rebuilt it
  came out between -100 and +9 ps before the planner took near reset taps for the new registers
  and clocked them at the mean arrival. A later rebuild of the top may need the patch tuned again.
- The metal-only method was tried once, on the partition, with an inverter pair. No change at the
  top and no change that uses a spare flop has been tried.
- The `WAY_ENABLE` cases run inside release 1.0's bench runs, since sign-off allows 12, and the
  case of ways at or above `WAYS` runs only at `WAYS = 5` outside sign-off
  (`make eco_small_ways`).
- Round g of the mutant draws (seeds 1 to 5 on release 1.2) leaves 32 distinct survivors
  (runs/mutant_draws.rst). Twenty hold a clock gate open (the root gate of a way in fifteen),
  which with a gate per macro changes only power, and nothing checks them. Eleven are release
  1.1's, with their reasons. One, `'|held'` inverted in way 1's `active` (both tops, seed 4 #95),
  can by reading delay the fingerprint bank's write-backs behind direct metadata writes, which
  `writebacks_behind_metadata` checks at way 2 only; it is an open weakness of the locked bench.
  The reasons rest on reading, not on a proof. The partition's own bench counts for mutants and
  coverage, but not at a release, and at the partition's seeds 2 and 3 the top's bench alone
  catches 24 and 25 of 30, under the 85% bar that binds at a release.
- The bench compares the fingerprint bank's metadata writes at the pins only in BIST runs, and
  does not judge the partition's `bist_fail` while a run is on, for which the interface gives no
  level. `segment_addresses_held` checks macro edges without an access, which release 1.2's gates
  never give, so it checks nothing now.

Not checked at all: antenna rules (the kit has none), electromigration, dynamic IR drop and
crosstalk (no tool here runs them), the macros' own layouts (black boxes, checked at their pins),
at-speed capture timing, and ATPG.

## Using the repository

Required tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS
signs a level off), OpenROAD and OpenSTA, Verilator, KLayout with its Python module, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | function checks of both levels (lock, design, bench, coverage, mutants), both levels to routed GDS (the partition with its views), constraint and tap checks on the placed databases, floorplan, scan, feed point, slack and router checks, final-netlist equivalence, BIST of every macro; then the way enable ECO: the patched design's function checks, the patch through detailed routing, its equivalence and its floorplan, scan, frozen list and `WAYS = 5` checks |
| `make way_route`, `make top_route` | a level from synthesis to routed GDS |
| `make eco_route` | the way enable ECO: patched sources and synthesis, the patch plan, the patch on the routed top, final stage and GDS in `build/keymatch_eco` |
| `make eco_equivalence`, `make eco_checks`, `make eco_own_checks`, `make eco_flat_timing` | the patched top's equivalence with the patched RTL, its flow checks, own checks and flat timing |
| `make final_equivalence` | final netlists with scan against the RTL |
| `make own_checks` | scan shift, four-state reset, SLVT share, idle power, SRAM path slack |
| `make flat_timing` | both levels timed flat with extracted parasitics |
| `make signoff` | every level and the ECO from a clean build to GDS, the sign-off command on all three configurations, the own checks and flat timing (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars (release faults included), `make bist_macros` and `make handoff`; run with `-k` from a clean checkout |
| `make bist_macros` | BIST of the RTL top with a stuck bit in each of the 72 macros in turn, and once with none |
| `make model` | model checks of the update protocol (installs rumur) |
| `make pictures` | the layout pictures in doc/ |
| `make handoff` | the release's views: GDS, netlist, abstract, Liberty and SPEF per corner, constraints of each mode and scan chains of the partition and of the patched top, and the top's bump positions, in `build/handoff`; `make chain_cases` shows the chain writer failing on faulty inputs |
| `make power_breakdown` | power by macro pin, cell class and top unit, and the macros' duty, from the sign-off runs in `build/signoff` (runs/power_breakdown.rst) |
| `make macro_clock_figures` | the macro clock pins against the register mean at SS and FF, and the slack out of, into and in front of the macros, from the partition's sign-off run |
| `make drc_draws` | DRC of more window draws (`DRC_SEEDS`, four by default) at the partition and at the patched top, with the windows that all draws covered |
| `make spare_checks` | each level's spare cells in its final DEF against the record of the stage that created them |
| `make spare_distance_way`, `spare_distance_top`, `spare_distance_eco` | the largest distance from a logic cell to a cluster with a free cell of each kind, against 30 um (partition) and 40 um (tops); `make spare_distance_cases` shows it failing with a cluster removed |
| `make spare_trial`, `make spare_trial_signoff` | a metal-only change through a spare cluster on a copy of the routed partition (or the edits in `SPARE_TRIAL_EDITS`), and its scratch sign-off with the base layers frozen |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): pipeline, partition micro-architecture, clocking, budgets, floorplans
- [doc/interface.rst](doc/interface.rst): ports, registers, packets, ordering rules, BIST and reset
- [doc/test.rst](doc/test.rst): BIST and scan for the chip test team
- [doc/integration.rst](doc/integration.rst): hand-off views, outline, pins, power, clock and port timing
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes and tests
- [doc/model_check.rst](doc/model_check.rst): model checks of the update protocol
- [runs/](runs/README.rst): the run table and the records of deciding runs
