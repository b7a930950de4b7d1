Design review
=============

The plan was reviewed twice against the requirements, from the requirements and the plan
alone, again after the first synthesis, and the landed files once more after sign-off. The
change of release 1.1 and the plan of release 1.2 were each reviewed on their own. Each finding below is a case that was worked
through step by step and that failed on the plan or files as they then stood. The table keeps
the case, its severity, the fix now in the design (or why there is none) and the test or run that
covers it. Where a covering test is not built yet, the entry says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Updates in consecutive slots to one way: the fingerprint word of the first exists only
       240 ps after its read, too late for the next slot's write, and a second update finds the
       first still unwritten. Under full lookup load every update needs two accesses of the
       fingerprint bank and gets one.
     - serious
     - Two pending entries per way with a bypass, and the merge path loads the write-data
       register, so write-back can start two slots after an update. Metadata writes need no
       read. Three or more inserts or deletes confined to one way under full load still cost
       two slots each: with one single-port bank and no write mask there is no fix, so this
       stands as a listed limit.
     - Murphi pipeline model; bench runs ``workload`` (alternating ways, no refusal) and
       ``same_way`` (slots lost per update)
   * - R2
     - An insert refused as busy still wrote its segment banks, so the old entry's metadata
       described a key whose segments were gone and its lookups missed.
     - serious
     - The refusal is decided when the update enters the way, before any segment write, and a
       refused insert writes no segment bank.
     - bench run ``collide`` (busy insert, then lookup of the old key)
   * - R3
     - An update accepted while its way's pending word was unwritten replaced that word, so the
       earlier update was lost and a deleted key kept hitting.
     - serious
     - A held pending entry is never overwritten by another bucket. An update to a held bucket
       merges into its entry, and an entry reloaded on the edge of its own write-back stays
       held.
     - Murphi pipeline model; bench runs ``collide`` and ``same_way``
   * - R4
     - A lone lookup after idle: the clock enable register sampled the wake signal on the same
       edge that loaded the stage valid, so the gate dropped an edge and the hit was lost. From a
       random start the enable could stay low and the way never left reset.
     - serious
     - The enable register loads the wake signal, the arriving beat, every stage valid, the
       pending entries, clear and BIST activity and the way's reset.
     - bench runs ``isolated`` and ``reset_random``; ``make reset_xcheck``
   * - R5
     - The root gate's enable register sat ahead of the clock tree, clocked 150 ps before the
       other port registers, and failed the port skew limit by about 120 ps.
     - serious
     - The enable register sits on an ungated branch of the tree, balanced with the port
       registers, and still has about half the period to reach the gate.
     - partition sign-off, checks ``clocks`` (port skew 13.0 ps against 32) and ``slack``
   * - R6
     - A 50 um spine carried about 1,300 long nets west of the midpoint and was 89% full
       before local wiring.
     - serious
     - Partitions sit flush with the die edges, which widens the spine to 76 um and about 2,600
       tracks on M4 and M6.
     - top-level global route with no overflow, detailed route with no violation, sign-off
       ``routing``
   * - R7
     - BIST started in mid-traffic took the macros while earlier lookups still had segment
       reads to do, and a pending insert survived BIST, so the bypass showed an entry in an
       empty table.
     - serious
     - Each way starts its engine once its stage valids are empty, and BIST start empties the
       pending entries. From the BIST command to ``bist_done``, lookups miss and updates are
       refused.
     - Murphi command model; bench run ``bist``
   * - R8
     - Commands carry a length of 0, so masking every beat by ``key_len`` zeroed every payload.
     - minor
     - Lookups are masked by ``key_len``, inserts by their header's length, other commands not
       at all.
     - bench runs ``random`` and ``registers``
   * - R9
     - Two functional paths leave an SRAM and pass the BIST multiplexer ahead of a macro input
       register (prefilter to the stage 0 read enable, fingerprint merge to the write-data
       register).
     - minor
     - The BIST term enters at the first gate of each path, away from the late read data, and
       both paths are named in the SRAM slack check.
     - ``make sram_slack`` at SS in func and bist (worst 26.9 ps; the two paths 33.9 and
       39.1 ps)
   * - R10
     - Eight segment macros and four channels filled 189.76 um of a 190 um outline, leaving no
       core margin or halo.
     - minor
     - 13 um channels and an outline near 194 um, set from the first synthesis.
     - partition floorplan and the floorplan check script
   * - R11
     - The kit's macro model ORs each write into the old word and drives X while idle, so the
       project's four-state simulation would be wrong.
     - minor
     - The project has its own behavioural model of each macro, named as its model in the
       sign-off configuration.
     - every bench run; ``make reset_xcheck`` (four-state reset run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - All updates go to one way under full lookup load. Two inserts fill both pending entries,
       the third is refused, and since its slot read the bank and every other slot is a lookup,
       no entry is ever written back. Every retry is refused for as long as the load lasts.
     - serious
     - A refused insert or delete uses its own slot to write back the older pending entry, so
       its retry is accepted. Such updates cost two slots each, as R1 states.
     - Murphi pipeline model; bench run ``same_way``
   * - S2
     - In scan shift, every clock edge can write shifting data to a shifting address in every
       SRAM, so memory contents and read data are unknown at capture and every key comparator
       must be masked. A comparator stuck at "different" passes both BIST and scan.
     - serious
     - The macros' clock passes a gate that is closed while ``scan_en`` is high, so their
       contents survive shifting. Scan patterns for the comparators write known words, then
       read and capture.
     - ``make scan_shift``: a gate-level shift through every chain that fails on any macro
       clock edge or changed word (fails with the gate forced open)

Review of the revised plan
--------------------------

The plan was reviewed again after the first synthesis changed it (registered partition inputs
and a latency of 15, 10 um stage channels, the model-checked pending rule, the BIST window and
the top floorplan), from the requirements, the plan and the interface alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan's top column pitch (198.72 um) was that of the old 187.92 um partition, so with
       the narrowed partition (175.93 um) the channels would be 22.8 um against 12.
     - serious
     - The flow derives the pitch from the partition's abstract at every run. The placed top has
       a pitch of 187.056 um and channels of 11.12 um; the plan's figures were corrected.
     - top floorplan check (``make top_check``)
   * - V2
     - Updates to one way with only lookups between them, however far apart, never give that
       way a free slot, so every update from the third on is refused once: two slots per update,
       not one. The plan claimed this only for runs of updates.
     - serious
     - No fix with one single-port fingerprint bank per way and no write mask: each insert or
       delete needs a read and a write. The interface now states exactly when updates cost one
       slot (ways taken in turn) and when two. It is a missed target of the requirements (C2).
     - bench runs ``workload`` (ways in turn, 100% throughput) and ``same_way`` (slots lost per
       update)
   * - V3
     - ``key_ready`` and ``res_valid`` were synchronously reset registers, so in the cycle after
       ``rst_n`` fell a beat could meet the acceptance rule while the logic behind the port was
       in reset, and give no result.
     - serious
     - Both are cleared asynchronously from the synchronized reset and fall with ``rst_n``.
     - bench run ``reset``
   * - V4
     - Register reads near the end of BIST saw the run's end before the beats accepted after
       them did, so a STATUS read said "done" and a later insert was refused as busy.
     - serious
     - A register read reports the BIST state as of its own acceptance, and the window is
       defined at the ports by ``bist_done``.
     - bench run ``bist``
   * - V5
     - The BIST window's end was defined both by the port and by the ways' internal done flags,
       which differ by one or two edges.
     - minor
     - The interface defines it by the ``bist_done`` port alone.
     - bench run ``bist``
   * - V6
     - A direct metadata write needs ``lk_key[63:0]`` in the fingerprint bank's write-data
       register on the edge the key arrives, and the clock enable register ORs four ports, so
       not every input goes straight into a plain register.
     - minor
     - Both paths are two gates deep and are now listed and budgeted in the plan; the synthesis
       timing gave them 138 and 117 ps of slack.
     - partition sign-off, check ``slack``
   * - V7
     - The plan's bump text ("staggered by 20 um") would put VSS bumps on VDD straps of a 10 um
       mesh.
     - minor
     - The bumps of the two rails are offset by 25 um in x, and sign-off's feed points lie on the
       straps of each bump's own net under its pad.
     - top-level sign-off, check ``ir``
   * - V8
     - With stage gates on the valid, an output register of the partition could hold its last
       answer after an isolated beat.
     - minor
     - Already handled: the answer registers reload zero on the edge after the answer, which the
       partition's development test compared in every cycle. The top captures ``mt_`` only on
       its own valid, so the top-level bench cannot see a held value.
     - not covered by a committed test
   * - V9
     - 61.7% placed utilization fails a check that reads the 62% target as a minimum.
     - minor
     - The plan states the tolerance of 2 points and its reason; after routing the partition is
       63.1% full.
     - partition floorplan check (``make way_check``)

Closure review
--------------

The landed files were read again once both levels had signed off (commit ecfe96b), against the
requirements and the locked limits. Nothing was run for that reading. Each case below is now
closed or listed, and names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The locked limits now bound ``die_area_um2`` by the outline that 62% partition
       utilization gives, 23,280 um2 for the partition and 251,170 um2 for the top, and the
       project's copies did not hold those goals.
     - minor
     - The lock is copied. The dies are 175.93 x 132.30 um (23,275 um2) and 737.10 x 340.74 um
       (251,159 um2).
     - sign-off check ``goals`` in the whole runs of both levels (runs/top_signoff.rst)
   * - C2
     - Updates confined to one way under full lookup load take two slots each against the one
       slot per update that the requirements allow, and V2 listed this as a limit, not a miss.
     - serious
     - No fix in this release (see V2). It stands as the project's own pending row
       ``same_way_updates`` and as a missed target in the README.
     - bench run ``same_way`` (``FIGURE slots_per_update``: 0.821 refusals per accepted update,
       1.82 slots each, in bursts with idle cycles between them); doc/interface.rst, Updates and
       their ordering, gives the two slots of a stream with lookups alone between its updates
   * - C3
     - Four partition mutants (9, 27, 98, 100) changed only macro activity and survived, and a
       monitor bound into the macro models was refused as reaching inside the design.
     - minor
     - The macro models count their own clock edges, reads and writes into a package of the
       testbench, which holds them to what the reference model allows.
     - sign-off check ``mutants`` at both levels: 30 of 30 and 20 of 20 (runs/top_signoff.rst)
   * - C4
     - Most own checks had a bad input in ``tests/cases/`` but no committed command that showed
       them failing on it.
     - minor
     - Each own check has a ``[[fault]]`` entry that plants its bad input and must make it fail,
       run at the release.
     - sign-off check ``faults`` under ``--release`` (runs/own_check_faults.rst)
   * - C5
     - The top's IR feed points in its sign-off configuration were copied from the grid stage's
       output, with nothing to say so or to catch a stale copy.
     - minor
     - The configuration names the generating stage, and a check compares the two lists.
     - ``make top_feed_points`` in ``make checks``, and its fault entry
   * - C6
     - Every global route of the top ended with gcell edges over the router's derated capacity
       (162 at the last one), at the key entry and along the middle of the spine.
     - minor
     - Key pins spread over the spine, taller broadcast bands, placement that reads routes, and
       M5 to M8 stacks of two rows of cuts.
     - ``make top_route`` stage logs, runs/top_global_route.rst
   * - C7
     - The run table named no commits and mixed units in one column, and the clean
       ``make signoff`` runs had no rows.
     - minor
     - One commit and one unit a column, with rows for every deciding run.
     - runs/README.rst

Review of release 1.1
---------------------

Release 1.1 adds ``WAY_ENABLE`` as an ECO of release 1.0's routed top (see the plan). The findings
cover the register's behaviour and the ECO flow, and E5 was found by the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released top fills every free site. A new cell would overlap fill, and removing the
       fill fails the frozen placement check on every filler.
     - medium
     - Fill and decaps are removed before the edit and placed again by the final stage. The
       frozen placement check leaves fill aside, and the cell counts are net of fill.
     - placement and frozen checks of the ECO configuration
       (``signoff/keymatch-way_enable.toml``)
   * - E2
     - Key K is in way 2, and way 2 is taken out of service. K is inserted in way 5 and deleted
       there. If deletes to way 2 were refused, the old copy could not be cleared, and a lookup
       of K after way 2 returns to service would hit a key that software deleted.
     - medium
     - Only inserts are refused for a way out of service. Deletes, metadata writes and read
       entries are served.
     - the patched bench's stale-key sequence (``way_enable_stale``, in the ``collide`` run) and
       its hazard case
   * - E3
     - The router reroutes more than the touched nets, and a moved clock trunk changes arrival
       where the top's hold margin is under 5 ps.
     - medium
     - The limit on rerouted nets is set from a trial round and states its reason, the changed
       nets are recorded, and FF hold, per level and flat, gates each round.
     - ``runs/eco_way_enable.rst``, the goals of ``signoff/keymatch-way_enable.toml`` and flat
       timing on the patched top
   * - E4
     - Ways at or above ``WAYS`` have two answers. At ``WAYS`` = 5 the register resets to 0x1F,
       and a rule that serves read entries for ways out of service would accept a read entry for
       way 6.
     - medium
     - Only ways below ``WAYS`` can be in or out of service. Every command for a way at or above
       ``WAYS`` stays BAD_WAY.
     - ``make eco_small_ways`` (the patched bench's ``way_enable`` test at ``WAYS`` = 5, with
       every way command to ways 5 to 7)
   * - E5
     - An insert refused because its way was out of service still woke the way, whose
       fingerprint bank was then addressed with the refused insert's bucket.
     - medium
     - The way's own bit gates its update and its wake.
     - the bench's activity checks (``test.rst``), which caught the fault in 7 of 12 runs

Review of the release 1.2 plan
------------------------------

Release 1.2 gates each macro's clock with that macro's own chip enable, in place of the one SRAM
gate per way, to recover the power that the macros' clock pins draw on edges without an access
(``runs/power_breakdown.rst``). The plan was read against the requirements, the architecture,
release 1.1's power breakdown, the partition RTL, the clock tree stage and the testbench's
activity checks. The power figures were found sound (about 47.5 mW per partition and 425 mW at
the top). The testbench is locked before the RTL changes, so P1 and P3 are fixed in the testbench
on release 1.1. P2, P4 and P5 belong to the release 1.2 change itself and are covered by its runs
(``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The lone-beat case required every macro of the way to be clocked on edges 4 to 12 of a lone
       beat, which is where release 1.1's SRAM gate is open. With a gate per macro a lone insert
       clocks the fingerprint bank on edges 6 and 8 and segment bank ``(k, s)`` on edge 8 + ``k``
       only, and the case stopped at "macro 0 of way 7 not clocked on edge 4".
     - blocking
     - The testbench checks the macro clocks as a contract (``test.rst``, Testbench checks): every
       access on its due edge, none past the activity horizon, none in shift, March C- in BIST,
       and no edge required without an access.
     - the testbench on release 1.1 and on a trial of the per-macro gates, and the mutant draws
       at seeds 1 to 5 (``runs/bench_contract.rst``, ``runs/mutant_draws.rst``)
   * - P2
     - Gates placed beside the macros put every macro clock one gate delay late (about 66 to 73 ps
       at SS and 33 to 37 ps at FF for ICGx4 into a macro pin). The worst read path (26.9 ps)
       would go to about -40 ps, and the macro inputs would lose about 35 ps of hold at FF. The
       clock tree stage would also take the first macro's gate as the one SRAM gate.
     - high
     - Release 1.1's separate SRAM branch is kept. The nine gates sit beside the root gate, each
       drives its own branch aimed at the macro pins, and the stage finds each gate by query from
       its macro's clock pin.
     - ``make macro_clock_figures`` and ``make sram_slack`` on release 1.2's sign-off run (macro
       clock pins against the register mean at SS and FF, read slack at SS, macro input hold at
       FF), and sign-off's ``equiv`` and ``rtl`` checks with the gates in the RTL and the final
       netlist (``runs/release_1_2.rst``). The nine gates could not take their clock from the root
       gate's output itself, whose load they made 44 ps slower for every register, so one buffer
       beside the root gate feeds them.
   * - P3
     - The testbench drains before it shifts, and the RTL has no scan multiplexers, so every bank
       enable is low during a shift and a gate enable without its ``scan_en`` term changes
       nothing that the testbench saw.
     - medium
     - A case raises ``scan_en`` with ``test_mode`` while accesses are due, behind traffic and in
       a BIST run, and fails on any macro clock edge while it is high.
     - ``scan_enable_over_accesses`` in the ``reset`` and ``reset_random`` runs and its twin in the
       partition testbench, passing on release 1.1 and on the trial and failing on the trial
       without the ``scan_en`` term (``runs/bench_contract.rst``)
   * - P4
     - The SRAM slack script lifts the ``scan_en`` case analysis and would time a one-cycle path
       from the 384 ps input delay into nine gate enables whose clock arrives early.
     - medium
     - The gate enables are timed from the bank enable registers, and ``scan_en`` keeps the
       multicycle of its scan-enable tree, because it changes at least 10 ns ahead of an edge.
     - ``make sram_slack`` in release 1.2's runs, which names each gate's enable path from its bank
       enable register and fails when ``scan_en`` is timed into a gate, seen to fail with ``scan_en``
       freed and with a gate's enable tied high (``runs/release_1_2.rst``)
   * - P5
     - The release faults ``sram_gate_open_in_shift`` and ``sram_clock_cut`` plant their edits on
       the SRAM gate that release 1.2 removes, so they would match nothing and the faults check
       would fail at the release bar.
     - medium
     - Both faults move to one macro's own gate in the same change as the RTL.
     - each seen to fail its own check again on release 1.2's final netlist (648 macro clock edges
       in shift, and 266 untimed data pins of segment bank (0, 0)), and release 1.2's faults check
       (``runs/release_1_2.rst``)

Review of the release 1.3 plan
------------------------------

Release 1.3 adds clusters of spare cells to the base layers of the partition and of the top, so
that a change of function can later be made in metal alone (``plan.rst``, Spare cells). The plan
was read against the requirements, the architecture, release 1.2's flow scripts and records, and
sign-off's help. Five findings changed it before any script was written. Each is covered by the
runs of release 1.3 (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stitching drives only SI, and the scan stage joins SE to ``scan_en`` only for the flops
       that it swaps. A spare flop created with SE tied low loads D = 0 in shift, so nothing ahead
       of it reaches its chain's output, and the shift simulation fails on every chain that holds
       one. The way enable patch takes the SE net of the nearest flop for each new register, so it
       could also join a new register to a spare's tie.
     - blocking
     - Only D is tied. SE is on ``scan_en`` from creation, SI comes from the stitching, and the
       patch never takes a spare flop as a clock or chain neighbour.
     - the scan shift simulations of the partition, the top and the patched top with the spare
       flops in the chains (``make scan_shift_way scan_shift_top eco_own_checks``), and the patch
       log's neighbours
   * - S2
     - OpenROAD refuses to connect a pin of a dont_touch instance, and a dont_touch flop stops the
       tree builder. The stitching, the tree stage and the patch all connect flop pins.
     - blocking
     - Gates, ties and tie nets are dont_touch and fixed, flops only fixed. After every stage from
       their creation on, a check compares each spare's master, place, orientation and tie wiring
       with the creation record and stops the flow on a difference.
     - both levels and the patched top to GDS with the check passing after every stage, the final
       DEFs' check (``make spare_checks``), and the partition's release fault ``spare_moved``, which
       moves one spare gate and sees the check fail
   * - S3
     - Before global placement every standard cell is unplaced, and only a few top units have
       regions, so the units give no places to put clusters beside.
     - serious
     - The clusters are made by a stage of their own after global placement and before the
       stitching, beside each unit's placed cells, and the detailed placement legalizes the logic
       around them.
     - the layout pictures with the clusters marked and the distance figure of each level
       (``make spare_distance_way spare_distance_top spare_distance_eco``)
   * - S4
     - Each segment stage's two banks face each other across a 10 um channel, so every channel row
       is beside a pin edge, and the channels hold the bank input registers and the compare logic
       of the 25 ps SRAM paths. With clusters only below the macros, a cell at a channel's outer
       end is about 84 um from the nearest one.
     - serious
     - Two clusters in each channel, at a quarter and three quarters of its height, kept 3 um off
       both pin edges, where the hold buffers go, and the hold buffers counted.
     - the partition's distance figure, ``make sram_slack``, hold at FF in sign-off's ``slack``
       check, and the count of hold buffers in the channels' pin columns (``runs/release_1_3.rst``)
   * - S5
     - The router also moves neighbouring wires and clock trunks, and ``keep = ["base_layers"]``
       compares only cells, places and fill. A free reroute would pass whatever the router did,
       and a spare that needs a neighbour moved would never show as unreachable.
     - serious
     - Every untouched net is held as special wiring, only the changed nets are routed and
       spliced into the patched DEF, ``[frozen] layers`` names the layers that must not change,
       and the record gives ``nets_rerouted``, the layers changed and the changed nets' slack.
     - the trial's scratch sign-off run (``make spare_trial_signoff``, ``runs/release_1_3.rst``)
