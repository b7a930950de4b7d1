# Key-match subsystem

`keymatch` looks up one key per cycle from an 800 Gb/s ingress pipe in a set-associative table
of 4,096 entries and returns a hit flag, a 12-bit entry index and the key's tag, 15 cycles
later. It runs at 1.5625 GHz (640 ps) on ASAP7. Eight hardened way partitions
(`keymatch_way`), each with nine SRAM macros, sit in two rows under one top that holds the
hasher, the broadcast, the combiner, the configuration controller and the BIST collector in a
spine between them. Updates, register access and BIST arrive as configuration packets on the
key bus and are answered on the result bus.

![Routed top level of release 1.1: eight partitions (abstracts) around the spine, with the patch's cells in red](doc/layout_top.png)

The picture is release 1.1's patched top, drawn by `make pictures`, and a red dot marks each of the
patch's 353 cells. Most of them sit in the middle of the spine, which
[doc/layout_eco_zoom.png](doc/layout_eco_zoom.png) shows without routing (333 cells, x 224 to
375 um). The routed partition is in [doc/layout_way.png](doc/layout_way.png).

## Status

**Release 1.1 is commit 8eb4bd1.** It adds the register `WAY_ENABLE` (0x07), which takes ways out
of service: lookups ignore their matches, inserts to them are refused with BAD_WAY, and deletes,
metadata writes and read entries stay served, so that a way can be emptied before it returns
(doc/interface.rst). Release 1.1 is a functional ECO of release 1.0's routed top (commit 6003ec3):
the partitions, their layouts and views are release 1.0's, and `make` still rebuilds release 1.0
from its own RTL and scripts. The RTL, bench and model changes are patches in `eco/`.
`flow/eco/` plans the patch from the patched synthesis, with every reused net and unchanged
register proved, and edits release 1.0's routed database: 353 cells added, 194 removed, none
moved or resized, 944 nets rerouted (runs/eco_way_enable.rst). The patched top has its own
sign-off configuration, `signoff/keymatch-way_enable.toml`, with a frozen table whose start is
release 1.0's routed top.

`make -k -j 2 release` on a fresh clone of 8eb4bd1 (100 minutes, exit 0) built release 1.0's
two levels and the patched top to GDS and gave SIGNOFF PASS under the release bars at the
partition `keymatch_way` (30 checks, 8 release faults), at release 1.0's top `keymatch` (31
checks, 9 release faults) and at the patched top `keymatch-way_enable` (32 checks, frozen and
goals included, 1 release fault). Every own check and flat timing on the patched top, the three
final equivalence proofs (the patched top against the patched RTL), the BIST of every macro and
release 1.1's hand-off passed (runs/release_1_1.rst). Release 1.0 stays commit 6003ec3
(runs/release_1_0.rst).

The bench changed after release 1.1, and again ahead of release 1.2, which is planned to gate
each macro's clock with its own chip enable (doc/design_review.rst, findings P1 to P5). The bench
files of commit b15583a are the ones to be locked. They hold the macro pins to a contract that any
correct clocking meets (every access on its due edge with its address and, for the segment banks,
its key bytes; no edge past the activity horizon; none while `scan_en` is high; March C- in BIST;
no edge required without an access), raise `scan_en` over due accesses behind traffic and in a
BIST run, and compare `bist_done` and `bist_fail` with the interface on every edge, with each
way's fail input and all 72 fail bits checked on their own (doc/test.rst, runs/bench_contract.rst).
With that bench and release 1.1's RTL, sign-off's function group (design, bench, gate-level
simulation, coverage and mutants) passed at the partition, at release 1.0's top and at the patched
top, with lines and branches at 100%; the mutant draws at seeds 1 to 5 passed sign-off's bars at
all three, and lost one catch that only release 1.1's extra macro edges showed
(runs/mutant_draws.rst). The bench also passed on a trial of the per-macro gates, which did not
land, and its `scan_en` case failed on the trial without the gates' `scan_en` term. The workload
run is unchanged, so release 1.1's figures below still hold; the BIST of every macro, the
`WAYS = 5` test and the patched top's own checks passed again with the new bench.
runs/power_breakdown.rst splits release 1.1's power by macro pin, cell class and top unit.

One target of the requirements is missed and stands in `signoff/pending`: updates confined to
one way. Figures marked as estimates rest on the macros' typical-only timing view or on an
activity estimate. The figures below are release 1.1's, from the run above; the partition's
equal release 1.0's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 640 ps (1.5625 GHz), SS 0.63 V 100 C, 5% OCV | partition setup +24.4 ps, hold +7.6 ps (FF); patched top setup +24.2 ps, hold +5.1 ps (FF) (release 1.0 top: +25.4 / +4.7 ps); every mode | sign-off `slack` (estimate: typical-only macro view) |
| Uncertainty | 20 ps setup, 8 ps hold | in every SDC | sign-off `sdc` |
| Key input / result output delay | 290 / 255 ps | constrained and met | sign-off `sdc`, `slack` |
| Latency, key-in to result-out | at most 16 cycles | 15 | bench, `FIGURE latency_cycles` |
| Throughput | one lookup per cycle, less one slot per update | met at 100% with updates to the ways in turn; **missed** for updates confined to one way, 1.82 slots each (pending row `same_way_updates`) | bench `workload`, `same_way` |
| SLVT share | at most 32% of cells | 0.0% | `make slvt_share` |
| Idle standard-cell power | at most 15% of full load | 3.1% (estimate: way 0's activity counted for all eight) | `make eco_own_checks` |
| SRAM path setup slack | at least 25 ps, func and bist | 26.9 ps (estimate) | `make sram_slack` |
| BIST of 72 macros | under 10,000 cycles | 5,391 | bench, `FIGURE bist_cycles` |
| BIST pass and fail per macro | a fail bit per macro, read by packet | each of the 72 macros made faulty in turn sets its bit alone; 73 of 73 runs pass | `make bist_macros` |
| Scan chains | at most 800 flops | 584 (partition), 742 (patched top; 734 at release 1.0) | `make way_check eco_checks` |
| Partition utilization | 62% | 61.7% placed, 63.1% routed | floorplan check, sign-off `placement` |
| Channels between partitions | at most 12 um | 11.12 um | `make top_check` |
| Flat timing across both levels | closes with extracted parasitics | func setup +21.7 ps (SS), hold +5.1 ps (FF); bist +21.8 / +4.9 ps; shift hold +13.5 ps; on the sign-off runs' parasitics (release 1.0: +21.2 / +4.7, +21.4 / +4.7, +13.4 ps) | `make eco_flat_timing` |
| Scan shift through every chain | chains shift, macros untouched | 54 chains, 806 cycles, 0 mismatches, 0 macro clock edges | `make eco_own_checks` |
| Static IR drop | 3% per rail, 1% partition and 2% top | partition 0.29%; patched top 1.59% VDD, 1.69% VSS | sign-off `ir` |
| Routing layers | partition M6, top M7 | met | floorplan checks, sign-off `routing` |
| Outline | partition at most 23,280 um2, top at most 251,170 um2 | 175.93 x 132.30 um (23,275 um2); 737.10 x 340.74 um (251,159 um2) | sign-off `goals` |
| Global routing | no overflow | every global route of both levels ends within the router's derated capacity | stage logs, runs/top_global_route.rst |
| Sign-off | SIGNOFF PASS per level | partition, release 1.0 top and patched top PASS under the release bars | `make release` |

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
- Sign-off's deck checks a fifth of each level's windows in a run. Five draws together covered
  119 of the partition's 252 windows and 1,389 of the patched top's 2,590, with no marker outside
  the 18 rules that stock blocks break too, which are not judged (runs/release_1_1.rst). The
  rest of the layout has not been checked by the deck.
- The hold margins are thin: patched top +5.1 ps at FF, and +4.9 ps flat (bist). The macros have
  a typical-only timing view, so every slack through a macro is an estimate.
- The `WAY_ENABLE` cases run inside release 1.0's bench runs, since sign-off allows 12, and the
  case of ways at or above `WAYS` runs only at `WAYS = 5` outside sign-off
  (`make eco_small_ways`).
- Sixteen mutants of the draws at seeds 1 to 5 still survive. No stimulus that the interface
  allows changes a port or a checked macro pin for any of them; runs/mutant_draws.rst gives each
  reason, which rests on reading and, for most, on simulation traces, not on a proof. Four of
  them hold a clock gate open inside a way (the beat registers' gate, the fingerprint stage's
  stage 5 and 6 gates and the key pipe's stage 6 gate), which changes activity alone; nothing
  checks them. With a gate per macro the root and stage gates join them (runs/bench_contract.rst).
  The partition's own bench counts for mutants and coverage, but not at a release.
- The bench compares the fingerprint bank's metadata writes at the pins only in BIST runs, and
  does not judge the partition's `bist_fail` while a run is on, for which the interface gives no
  level. `segment_addresses_held` checks macro edges without an access, which only release 1.1's
  gate gives.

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
| `make way_route`, `make top_route` | a level from synthesis to routed GDS (release 1.0) |
| `make eco_route` | the way enable ECO: patched sources and synthesis, the patch plan, the patch on release 1.0's routed top, final stage and GDS in `build/keymatch_eco` |
| `make eco_equivalence`, `make eco_checks`, `make eco_own_checks`, `make eco_flat_timing` | the patched top's equivalence with the patched RTL, its flow checks, own checks and flat timing |
| `make final_equivalence` | final netlists with scan against the RTL |
| `make own_checks` | scan shift, four-state reset, SLVT share, idle power, SRAM path slack |
| `make flat_timing` | both levels timed flat with extracted parasitics |
| `make signoff` | every level and the ECO from a clean build to GDS, the sign-off command on all three configurations, the own checks and flat timing (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make release` | `make signoff` under the release bars (release faults included), `make bist_macros` and `make handoff`; run with `-k` from a clean checkout |
| `make bist_macros` | BIST of the RTL top with a stuck bit in each of the 72 macros in turn, and once with none |
| `make model` | model checks of the update protocol (installs rumur) |
| `make pictures` | the layout pictures in doc/ |
| `make handoff` | release 1.1's views: GDS, netlist, abstract, Liberty and SPEF per corner, constraints of each mode and scan chains of the partition (release 1.0's) and of the patched top, and the top's bump positions, in `build/handoff`; `make chain_cases` shows the chain writer failing on faulty inputs |
| `make power_breakdown` | release 1.1's power by macro pin, cell class and top unit, and the macros' duty, from the sign-off runs in `build/signoff` (runs/power_breakdown.rst) |
| `make drc_draws` | DRC of four more window draws at the partition and at the patched top, with the windows that all draws covered |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): pipeline, partition micro-architecture, clocking, budgets, floorplans
- [doc/interface.rst](doc/interface.rst): ports, registers, packets, ordering rules, BIST and reset
- [doc/test.rst](doc/test.rst): BIST and scan for the chip test team
- [doc/integration.rst](doc/integration.rst): hand-off views, outline, pins, power, clock and port timing
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes and tests
- [doc/model_check.rst](doc/model_check.rst): model checks of the update protocol
- [runs/](runs/README.rst): the run table and the records of deciding runs
