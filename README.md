# Key-match subsystem

`keymatch` looks up one key per cycle from an 800 Gb/s ingress pipe in a set-associative table
of 4,096 entries and returns a hit flag, a 12-bit entry index and the key's tag, 15 cycles
later. It runs at 1.5625 GHz (640 ps) on ASAP7. Eight hardened way partitions
(`keymatch_way`), each with nine SRAM macros, sit in two rows under one top that holds the
hasher, the broadcast, the combiner, the configuration controller and the BIST collector in a
spine between them. Updates, register access and BIST arrive as configuration packets on the
key bus and are answered on the result bus.

![Routed top level of release 1.2: eight partitions (abstracts) around the spine, with the way enable patch's cells in red](doc/layout_top.png)

The picture is release 1.2's patched top, drawn by `make pictures`, and a red dot marks each of the
way enable patch's 344 cells. Most of them sit in the middle of the spine, which
[doc/layout_eco_zoom.png](doc/layout_eco_zoom.png) shows without routing (x 228 to 355 um). The
routed partition is in [doc/layout_way.png](doc/layout_way.png).

## Status

**Release 1.2 is commit dc2d389.** It gates each SRAM macro's clock with the macro's own chip
enable, in place of release 1.1's one gate per way in front of all nine macros, which clocked the
segment banks without an access on 96 to 99% of the workload's edges (runs/power_breakdown.rst).
Each wrapper holds a clock gate enabled by the registered bank enable that drives `ce_in` and
closed while `scan_en` is high. The partition was rebuilt through its whole flow, the top (whose
RTL is release 1.0's) by its own flow against the new partition views, and release 1.1's way
enable ECO was applied again to that top by its own stage (runs/release_1_2.rst). The partition
draws 47.2 mW at the workload against 80.9 mW, and the tops 420.2 mW (base top) and 420.3 mW
(patched top) against 692.2 mW.

`make -k -j 2 release` on a fresh clone of dc2d389 (which differs from 5616e71 only in a release
fault's planted input) built both levels and the patched top to GDS and gave SIGNOFF PASS under
the release bars at the partition `keymatch_way` (29 checks, 8 release faults), at the top
`keymatch` (30 checks, 9 release faults) and at the patched top `keymatch-way_enable` (31 checks,
frozen and goals included, 1 release fault). Every own check and flat timing on both tops, the
final equivalence proofs, the BIST of every macro and the hand-off passed, and the run ended with
exit 0 after 79 minutes (runs/release_1_2.rst). The goals hold at 47.2 mW for the partition and
420.2 and 420.3 mW for the tops.

The testbench and models of commit b15583a are locked. They hold the macro pins to a contract that
any correct clocking meets (doc/test.rst), and they passed unchanged on release 1.1 and on release
1.2. The mutant draws at seeds 1 to 5 pass sign-off's bars at all three configurations
(runs/mutant_draws.rst, round g). The open items are kept in `signoff/pending`, which the lock's
list allows; the lock's `tb/pending` is not copied, since sign-off refuses both lists side by
side.

Release 1.1 (commit 8eb4bd1) added the register `WAY_ENABLE` (0x07), which takes ways out of
service, as a functional ECO of release 1.0's routed top (commit 6003ec3,
runs/eco_way_enable.rst). Each release rebuilds from a clone of its own commit with `make -k -j 2
release` (runs/release_1_1.rst, runs/release_1_0.rst); their checkouts carry their own bench and
limits.

One target of the requirements is missed and stands in `signoff/pending`: updates confined to
one way. Figures marked as estimates rest on the macros' typical-only timing view or on an
activity estimate. The release 1.2 figures below come from the sign-off runs of commit 5616e71, and
release 1.1's from runs/release_1_1.rst.

| Target | Limit | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Clock | 640 ps (1.5625 GHz), SS 0.63 V 100 C, 5% OCV | partition setup +24.4 ps, hold +7.6 ps (FF); patched top +24.2 / +5.1 ps; top +25.4 / +4.7 ps | partition +8.4 / +7.4 ps; patched top +1.9 / +8.7 ps; top +11.0 / +8.6 ps; every mode | sign-off `slack` (estimate: typical-only macro view) |
| Uncertainty | 20 ps setup, 8 ps hold | in every SDC | in every SDC | sign-off `sdc` |
| Key input / result output delay | 290 / 255 ps | constrained and met | constrained and met | sign-off `sdc`, `slack` |
| Latency, key-in to result-out | at most 16 cycles | 15 | 15 | bench, `FIGURE latency_cycles` |
| Throughput | one lookup per cycle, less one slot per update | met at 100% with updates to the ways in turn; **missed** for updates confined to one way, 1.82 slots each | the same (pending row `same_way_updates`) | bench `workload`, `same_way` |
| Power at the workload (goal) | partition at most 50.0 mW, tops at most 445 mW | 80.95 mW; patched top 692.2 mW | 47.22 mW; patched top 420.3 mW; top 420.2 mW | sign-off `power`, `goals` (estimate: typical-only macro view and flat macro allowance) |
| SLVT share | at most 32% of cells | 0.0% | 0.0% | `make slvt_share` |
| Idle standard-cell power | at most 15% of full load | 3.1% | 2.9% | `make eco_own_checks` (estimate: way 0's activity for all eight) |
| SRAM path setup slack | at least 25 ps, func and bist | 26.9 ps | 36.4 ps; macro gate enables 150.9 ps | `make sram_slack` (estimate) |
| BIST of 72 macros | under 10,000 cycles | 5,391 | 5,391 | bench, `FIGURE bist_cycles` |
| BIST pass and fail per macro | a fail bit per macro, read by packet | 73 of 73 runs pass | 73 of 73 runs pass | `make bist_macros` |
| Scan chains | at most 800 flops | 584 (partition), 742 (patched top) | 584, 742 | `make way_check eco_checks` |
| Partition utilization | 62% | 61.7% placed, 63.1% routed | 61.7% placed, 63.3% routed | floorplan check, sign-off `placement` |
| Channels between partitions | at most 12 um | 11.12 um | 11.12 um | `make top_check` |
| Flat timing across both levels | closes with extracted parasitics | func setup +21.7 ps (SS), hold +5.1 ps (FF); bist +21.8 / +4.9 ps; shift hold +13.5 ps | func +15.2 / +1.7 ps; bist +15.9 / +1.3 ps; shift hold +16.7 ps | `make eco_flat_timing` |
| Scan shift through every chain | chains shift, macros untouched | 54 chains, 806 cycles, 0 macro clock edges | 54 chains, 806 cycles, 0 mismatches, 0 macro clock edges | `make eco_own_checks` |
| Static IR drop | 3% per rail, 1% partition and 2% top | partition 0.29%; patched top 1.59% VDD, 1.69% VSS | partition 0.37%; patched top 1.51% VDD, 1.47% VSS | sign-off `ir` |
| Routing layers | partition M6, top M7 | met | met | floorplan checks, sign-off `routing` |
| Outline | partition at most 23,280 um2, top at most 251,170 um2 | 175.93 x 132.30 um (23,275 um2); 737.10 x 340.74 um (251,159 um2) | the same | sign-off `goals` |
| Global routing | no overflow | every global route of both levels within the router's derated capacity | the same: every final global route ends with no gcell area over what detailed routing can fill | stage logs |
| Sign-off | SIGNOFF PASS per level | partition, release 1.0 top and patched top PASS under the release bars | partition, top and patched top PASS under the release bars | `make release` |

## Open items and limits

- Missed: updates confined to one way under full lookup load take 1.82 slots each (the
  `same_way` run's 0.821 refusals per accepted update) against one. Each insert or delete needs a
  read and a write of the single-port 256x64 fingerprint bank, which has no write mask and which
  every lookup in every way reads. Pending entries with a bypass, write-back in a refused update's
  own slot, and the interface's rule for ways taken in turn were tried; with the ways in turn the
  workload runs at 100% (review findings V2 and C2 in doc/design_review.rst).
- The project's own final-netlist equivalence proof of the top runs with the checker's control
  rule off, because the rule cannot pair the inverted-storage flops that feed asynchronous clears
  (tools/tools.mk). Sign-off's own `equiv` check passes on the top without that setting.
- No ATPG patterns have been generated; doc/test.rst gives the scan set-up and what the patterns
  for the logic around the macros must do.
- Sign-off's deck checks a fifth of each level's windows in a run. On release 1.2's layouts 45
  draws covered 228 of the partition's 252 windows (90%), and the patched top's release run 518
  of its 2,590, with no marker outside the rules that stock blocks break too, which are not
  judged (runs/release_1_2.rst). The rest of the layout has not been checked by the deck.
- The margins are thin: flat hold +1.3 ps at FF (bist) on the top's key inputs, and the
  partition's setup +8.4 ps on its input ports into the write data registers. The macros have a
  typical-only timing view, so every slack through a macro is an estimate. The macro clock pins
  land 4 to 18 ps ahead of the partition's register mean at SS; the branches are aimed on the
  clock tree stage's estimate, and no rule bounds the final figure.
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

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): pipeline, partition micro-architecture, clocking, budgets, floorplans
- [doc/interface.rst](doc/interface.rst): ports, registers, packets, ordering rules, BIST and reset
- [doc/test.rst](doc/test.rst): BIST and scan for the chip test team
- [doc/integration.rst](doc/integration.rst): hand-off views, outline, pins, power, clock and port timing
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes and tests
- [doc/model_check.rst](doc/model_check.rst): model checks of the update protocol
- [runs/](runs/README.rst): the run table and the records of deciding runs
