# Key-match subsystem

`keymatch` looks up one key per cycle from an 800 Gb/s ingress pipe in a set-associative table
of 4,096 entries and returns a hit flag, a 12-bit entry index and the key's tag, 15 cycles
later. It runs at 1.5625 GHz (640 ps) on ASAP7. Eight hardened way partitions
(`keymatch_way`), each with nine SRAM macros, sit in two rows under one top that holds the
hasher, the broadcast, the combiner, the configuration controller and the BIST collector in a
spine between them. Updates, register access and BIST arrive as configuration packets on the
key bus and are answered on the result bus.

![Routed top level of release 1.4: eight partitions (abstracts) around the spine, the way enable patch's cells in red and the spare clusters as white squares](doc/layout_top.png)

The picture is release 1.4's patched top, drawn by `make pictures` on the layouts of commit
47a7922. A red dot marks each of the way enable patch's 365 cells and a white square each of the
top's 32 spare clusters. Most patch cells sit in the west half of the spine, which
[doc/layout_eco_zoom.png](doc/layout_eco_zoom.png) shows without routing. The routed partition,
with its 19 clusters marked, is in [doc/layout_way.png](doc/layout_way.png).

## Status

**Release 1.4 is commit 47a7922.** It mends two faults of the top level and lays the top out
again; the partition did not change. A refused insert with a length field of 128 to 255 now
reports the bucket of its key masked and hashed with the whole 8-bit field, as doc/interface.rst
(Commands, Hash) gives, where the top had cut the field to bits 6..0. The top's layout now times
`scan_en` and `test_mode` with 15 functional periods (9.6 ns) for setup and at the launching edge
for hold, as the partition's does, where it had left them without a setup bound; the final stage
and flat timing report those paths, whose worst slack through both levels is +7,303.7 ps (setup,
SS) and +81.5 ps (hold, FF) over 32,861 endpoints. The top was rebuilt by its flow, and release
1.1's way enable ECO was applied again to it, with the patch planner now taking the released nets
nearest where the patch uses them (runs/release_1_4.rst).

`make -k -j 2 release SIGNOFF_JOBS=6` on a fresh clone of 47a7922, placed beside the project's
checkout so that the lock was compared, built both levels and the patched top from their sources in
one uninterrupted run of 108 minutes, with final DEFs equal line for line to those of the project's
build, and gave SIGNOFF PASS under the release bars at the partition `keymatch_way` (30 checks, 9
release faults), the top `keymatch` (31 checks, 10 release faults, among them
`test_controls_one_period`) and the patched top `keymatch-way_enable` (32 checks, frozen and goals
included, 1 release fault). Its own checks, flat timing in four modes, equivalence of all three
final netlists, BIST of every macro (73 of 73) and the hand-off passed in the same run
(runs/release_1_4.rst). The goals hold at 47.4 mW for the partition and 419.5 and 419.6 mW for the
tops.

The testbench, reference model and ECO bench patches are the locked copies, whose `registers` run
inserts every length field from 65 to 255; that run failed on the RTL top before the mend and
passes with it. The open items are kept in `signoff/pending`, which the lock's list allows; the
lock's `tb/pending` is not copied, since sign-off refuses both lists side by side. Commits after
47a7922 change only documents, records and the picture script.

Each release rebuilds from a clone of its own commit with `make -k -j 2 release`, placed beside
the project's checkout so that the lock check finds the lock: release 1.3 from dd5926d (spare
cells in both levels' base layers, runs/release_1_3.rst), release 1.2 from dc2d389 (per-macro
clock gating, runs/release_1_2.rst), release 1.1 from 8eb4bd1 (the register `WAY_ENABLE`, a
functional ECO of the routed top, runs/release_1_1.rst) and release 1.0 from 6003ec3
(runs/release_1_0.rst). Their checkouts carry their own bench and limits. No ECO script or patch
became unneeded with release 1.4: the way enable patch (`eco/`, `flow/eco`) runs on its top in
`make ci` and the release, and the metal-only trial (`flow/spare_eco`, `make spare_trial`) applies
to its partition, which did not change; the trial was not run again.

One target of the requirements is missed and stands in `signoff/pending`: updates confined to
one way. Figures marked as estimates rest on the macros' typical-only timing view or on an
activity estimate. The release 1.4 figures below come from the sign-off runs of 47a7922's layouts
and its release run, and release 1.3's from runs/release_1_3.rst.

| Target | Limit | Release 1.3 | Release 1.4 | Source |
|---|---|---|---|---|
| Clock | 640 ps (1.5625 GHz), SS 0.63 V 100 C, 5% OCV | partition setup +16.9 ps, hold +7.7 ps (FF); patched top +6.7 / +7.4 ps; top +4.7 / +8.3 ps | partition +16.9 / +7.7 ps; patched top +11.7 / +8.7 ps; top +10.6 / +8.4 ps; every mode | sign-off `slack` (estimate: typical-only macro view) |
| Uncertainty | 20 ps setup, 8 ps hold | in every SDC | in every SDC | sign-off `sdc` |
| Key input / result output delay | 290 / 255 ps | constrained and met | constrained and met | sign-off `sdc`, `slack` |
| Test controls in layout | timed as the documents state | no setup bound at the top | 15 periods for setup, hold at the launching edge, at both levels; worst through both levels +7,303.7 / +81.5 ps | top final stage `9_final.controls.txt`, flat timing mode `controls` |
| Latency, key-in to result-out | at most 16 cycles | 15 | 15 | bench, `FIGURE latency_cycles` |
| Throughput | one lookup per cycle, less one slot per update | met at 100% with updates to the ways in turn; **missed** for updates confined to one way, two slots each | the same (pending row `same_way_updates`) | bench `workload`, `same_way`; doc/interface.rst |
| Power at the workload (goal) | partition at most 50.0 mW, tops at most 445 mW | 47.37 mW; patched top 422.4 mW; top 422.1 mW | 47.37 mW; patched top 419.6 mW; top 419.5 mW | sign-off `power`, `goals` (estimate: typical-only macro view and flat macro allowance) |
| SLVT share | at most 32% of cells | 0.0% (spares counted) | 0.0% | `make slvt_share` |
| Idle standard-cell power | at most 15% of full load | 3.3% (spares included) | 3.2% | `make eco_own_checks` (estimate: way 0's activity for all eight) |
| SRAM path setup slack | at least 25 ps, func and bist | 42.6 ps; macro gate enables 153.5 ps | 42.6 ps; macro gate enables 153.5 ps | `make sram_slack` (estimate) |
| Macro input hold at FF | kept from release 1.2 (15.2 ps) | 14.5 ps | 14.5 ps | `make macro_clock_figures` (estimate) |
| BIST of 72 macros | under 10,000 cycles | 5,391 | 5,391 | bench, `FIGURE bist_cycles` |
| BIST pass and fail per macro | a fail bit per macro, read by packet | 73 of 73 runs pass | 73 of 73 runs pass | `make bist_macros` |
| Scan chains | at most 800 flops | 590 (partition), 753 (patched top), with 38 and 64 spare flops | the same | `make way_check eco_checks` |
| Partition utilization | 62% | 61.9% placed, 63.5% routed, spares included | the same | floorplan check, sign-off `placement` |
| Spare cells | clusters in both levels' base layers | 19 clusters (323 cells) a partition, 32 (544) at the top; distance 27.4 um (aim 30) and 35.8 um (aim 40) | the same clusters; distance 27.4 and 35.9 um | `make spare_checks spare_distance_way spare_distance_eco` |
| Metal-only change | shown on a copy with the base layers frozen | inverter pair wired in with 4 nets rerouted on M1 to M3; frozen, routing, drc, lvs, equiv and timing pass | not run again (the partition did not change) | `make spare_trial_signoff` |
| Channels between partitions | at most 12 um | 11.12 um | 11.12 um | `make top_check` |
| Flat timing across both levels | closes with extracted parasitics | func +6.6 / +2.0 ps; bist +6.6 / +3.0 ps; shift hold +16.3 ps | func +21.2 / +7.7 ps; bist +21.2 / +7.7 ps; shift hold +12.3 ps; test controls +7,303.7 / +81.5 ps | `make eco_flat_timing` |
| Scan shift through every chain | chains shift, macros untouched | 54 chains, 817 cycles, 0 mismatches, 0 macro clock edges, 368 spare flops among them | the same | `make eco_own_checks` |
| Static IR drop | 3% per rail, 1% partition and 2% top | partition 0.26%; patched top 1.46% VDD, 1.58% VSS | partition 0.26%; patched top 1.51% VDD, 1.42% VSS | sign-off `ir` |
| DRC windows checked | every window of the die | partition 223 of 252 (88%) in 41 draws; patched top 518 of 2,590 | partition 234 of 252 (93%) in 51 runs; top and patched top 518 of 2,590 each | sign-off `drc`, `make drc_draws` |
| Routing layers | partition M6, top M7 | met | met | floorplan checks, sign-off `routing` |
| Outline | partition at most 23,280 um2, top at most 251,170 um2 | 175.93 x 132.30 um (23,275 um2); 737.10 x 340.74 um (251,159 um2) | the same | sign-off `goals` |
| Global routing | no overflow | every final global route within what detailed routing can fill | the same | stage logs |
| Sign-off | SIGNOFF PASS per level | partition, top and patched top PASS under the release bars, with the lock compared | partition, top and patched top PASS under the release bars in one uninterrupted release run, with the lock compared `make release` |

## Open items and limits

- Missed: updates confined to one way under full lookup load take two slots each against one, as
  doc/interface.rst (Updates and their ordering) gives: from the third on, every such update is
  refused once. The `same_way` run's bursts of 16 and 12 updates, whose idle cycles empty the
  pending entries, take 1.82 slots each (0.821 refusals per accepted update, its `FIGURE
  slots_per_update`). Each insert or delete needs a read and a write of the single-port 256x64
  fingerprint bank, which has no write mask and which every lookup in every way reads. Pending
  entries with a bypass, write-back in a refused update's own slot, and the interface's rule for
  ways taken in turn were tried; with the ways in turn the workload runs at 100% (review findings
  V2 and C2 in doc/design_review.rst).
- The project's own final-netlist equivalence proof of the top runs with the checker's control
  rule off, because the rule cannot pair the inverted-storage flops that feed asynchronous clears
  (tools/tools.mk). Sign-off's own `equiv` check passes on the top without that setting.
- No ATPG patterns have been generated; doc/test.rst gives the scan set-up and what the patterns
  for the logic around the macros must do.
- Sign-off's deck checks a fifth of each level's windows in a run, weighted by their content. On
  release 1.4's partition, seeds 1 to 50 of `make drc_draws_way` with the whole run covered 234 of
  its 252 windows (93%, against the aim of 90%). The rebuilt top and patched top got only their
  sign-off runs' 518 of 2,590 windows (20%): a draw of the top takes about an hour on six threads,
  and none was run. No marker lies outside the rules that stock blocks break too, which are not
  judged (runs/release_1_4.rst). The rest of the layout has not been checked by the deck.
- The margins are thin. The top's own setup is +10.6 ps and the patched top's +11.7 ps, on the key
  inputs into `u_ingress.key_bytes`; flat timing's setup is +21.2 ps, on the broadcast's paths into
  the partitions' key pipes, and its hold +7.7 ps, inside a partition, as the partition's own
  (runs/release_1_4.rst). Flat shift hold fell from +16.3 to +12.3 ps, on the scan link between the
  two spare flops of top cluster 12. The macros have a typical-only timing view, so every slack
  through a macro is an estimate. The macro clock pins land -14 to +7 ps from the partition's
  register mean at SS and -6 to +11 ps at FF; the branches are aimed on the clock tree stage's
  estimate, and no rule bounds the final figure.
- The way enable patch depends on the top's placement. On release 1.4's rebuilt top the patch as
  released at 1.3 came out at -16.2 ps and then -0.4 ps before the planner took, of the released
  nets that it may reuse, the one driven nearest where the patch uses it, whatever its driver
  (runs/release_1_4.rst); release 1.3's tops had ranged from -100 to +9 ps. A later rebuild of the
  top may need the patch tuned again.
- The top's and the partition's layouts give `scan_en` and `test_mode` 15 functional periods for
  setup, on the rule that they change at least 10 ns ahead of the edge that takes them
  (doc/test.rst, Scan). No bench drives them with a tester's timing and no assertion checks that
  rule, so the bound rests on the tester's program keeping it.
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
| `make flat_timing` | both levels timed flat with extracted parasitics, in func, bist and shift mode and in mode controls (the paths from `scan_en` and `test_mode` as layout times them) |
| `make signoff` | every level and the ECO from a clean build to GDS, the sign-off command on all three configurations, the own checks and flat timing (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars (release faults included), `make bist_macros`, `make handoff` and `make view_clock_paths`; run with `-k` from a clean checkout |
| `make bist_macros` | BIST of the RTL top with a stuck bit in each of the 72 macros in turn, and once with none |
| `make model` | model checks of the update protocol (installs rumur) |
| `make pictures` | the layout pictures in doc/ |
| `make view_clock_paths` | the clock insertion ranges of the handed-off views, as doc/integration.rst gives them |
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
