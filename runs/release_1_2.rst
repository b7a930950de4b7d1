Release 1.2
===========

Release 1.2 gates each SRAM macro's clock with the macro's own chip enable. Release 1.1 clocked
all nine macros of a way through one gate behind the root gate, and its power breakdown
(``power_breakdown.rst``) found the segment banks clocked without an access on 96 to 99% of the
workload's edges, at the full clock pin energy of 1.345 pJ a transition. The partition's RTL and
layout changed; the top's RTL, the partition's ports and pin placement, the pipeline, BIST and the
interface did not. The top was rebuilt by its own flow against the new partition views, and the
way enable ECO of release 1.1 was applied again to it by its own stage.

What changed
------------

* RTL (commit 2f302a0). ``u_sram_gate`` left ``keymatch_way_clock``. Each wrapper
  (``keymatch_sram_256x64``, ``keymatch_sram_256x128``) holds one ``keymatch_clock_gate`` enabled by
  the registered bank enable that drives ``ce_in``, ANDed with ``!scan_en``, with its test enable
  tied low. Synthesis gives nine ICGx4 cells a way. The release faults ``sram_gate_open_in_shift``
  and ``sram_clock_cut`` moved to the gate of segment bank (0, 0) in the same commit.
* Clock tree (``flow/way/7_cts.tcl``). Each macro's gate is found from the macro's ``clk`` pin and
  taken off the main tree. After the main tree, the nine gates are placed in a row beside the root
  gate, fed from its output through one buffer (``sram_clock_feed``), and each gate's branch to its
  macro is built on its own. A branch that lands more than 12 ps ahead of the register mean at SS
  gets delay buffers after its gate, which stop with the macro.
* Layout timing. The partition's layout stages time the macros with a late derate of 1.15, against
  sign-off's 1.10, so that repair keeps the read paths at the project's 25 ps SRAM target. A new
  stage (``flow/way/8_3_eco.tcl``) swaps the logic cells of routed paths under 8 ps of setup slack
  at SS to the low threshold of the same footprint, with no wire changed. It swapped none in the
  final build.
* SRAM slack check (``scripts/sram_slack.tcl``). ``scan_en`` stays held by the mode's case
  analysis, so it is never timed as a one-cycle path into a gate, and each gate's enable path is
  judged by name from its bank enable register at 25 ps, like any path into a macro. The layout's
  multicycle on ``scan_en`` (15 periods, since it changes at least 10 ns ahead of an edge) covers
  the gates' enables too.
* Way enable ECO (``flow/eco/1_patch.tcl``). The released cells are locked while repair runs, and
  the stage stops if one moved. The patch's size goals were set again from its trial round on the
  rebuilt top (``signoff/keymatch-way_enable.toml``).
* Power goals: ``power_mw`` at most 50.0 in ``signoff/keymatch_way.toml`` and at most 445 in
  ``signoff/keymatch.setup.toml``, which both tops include.

Clock tree attempts
-------------------

Each line is a build of the partition through the clock tree stage, or to GDS, on the release 1.2
RTL. Arrivals are the flow's own, midway between early and late, and the port limit is sign-off's
30 ps about the mean.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Build
     - Result
     - Cause and next step
   * - Gates left as sinks of the main tree, macros taken off
     - registers at SS 284.2 ps mean, 52.2 ps spread, port registers 45.2 ps from the mean
     - the tree was balanced against nine gates that global placement had put at the macros
   * - Gates off the main tree, each fed from the root gate's output
     - 273.7 ps mean, port registers 39.4 ps from the mean; with the gates unhooked the same tree
       gave 229.4 ps
     - nine gate clock pins (2 fF each) on the root gate's output slowed every register by 44 ps;
       one BUFx24 beside the root gate now feeds the gates
   * - Feed buffer, branches built on their own
     - 235.8 ps mean, port registers 9.1 ps from it; macros 193.6 to 230.1 ps
     - a branch to one macro is shorter than the register tree; delay buffers added after the gate
   * - Delay buffers while a macro is over 10 ps early, to GDS
     - flow setup -2.0 ps at SS; sign-off -0.004 ps from ``lk_key[13]`` to ``bank_data[13]``
     - a port path behind two hold buffers; the threshold swap stage was added
   * - With the swap stage at 20 ps (130 cells swapped)
     - sign-off setup +9.2 ps, hold +6.1 ps, 47.18 mW; SRAM slack check 23.1 ps, fingerprint bank
       into ``bank_data[62]``
     - the fingerprint macro landed 40 ps after that register, with three delay buffers and a
       shared hold buffer on the read path
   * - Delay buffers to 12 ps, swap stage at 8 ps
     - SRAM slack check 13.6 ps on the same register
     - repair held the read paths only at the setup margin; the macros get a layout derate of 1.15
   * - Layout derate 1.15 on the macros (release)
     - SRAM slack check 36.4 ps; sign-off setup +8.4 ps, hold +7.4 ps, 47.22 mW
     - released

Release 1.1 against release 1.2
-------------------------------

The partition figures come from each release's sign-off run: release 1.1's of commit 8eb4bd1's
layout (kept from that release's build) and release 1.2's of ``make signoff`` at the release
commit. ``make macro_clock_figures`` reads the run's DEF and its SS and FF parasitics; the SRAM
slack check reads the flow's own netlist and extraction at SS, as it did at release 1.1.

=============================================  =====================  =====================
Figure                                         Release 1.1            Release 1.2
=============================================  =====================  =====================
Macro clock pins minus register mean, SS       -6.4 to +0.2 ps        -18.1 to -4.2 ps
Macro clock pins minus register mean, FF       +0.3 to +5.7 ps        -7.0 to +1.3 ps
Worst read from a macro, SS (SRAM check)       26.9 ps                36.4 ps
Worst read from a macro, SS (sign-off RC)      29.8 ps                39.1 ps
Worst macro input hold, FF                     12.3 ps                15.2 ps
Worst gate enable setup, SS                    --                     157.3 ps
Worst gate enable hold, FF                     --                     145.9 ps
Partition setup / hold (sign-off)              +24.4 / +7.6 ps        +8.4 / +7.4 ps
Partition power, workload                      80.95 mW               47.22 mW
Partition power, idle window                   35.77 mW               35.76 mW
=============================================  =====================  =====================

Release 1.1 had no enable on its macro gate (``!scan_en`` alone), so it has no gate enable figure.
The macros land a little earlier than at release 1.1: the branch delays were set on the tree
stage's estimate, and routing moved the registers' mean later than the branches. Early macros give
the read paths and the macro input hold more slack and the macro inputs less setup slack (200.8 ps
at worst). The partition's setup slack fell from +24.4 to +8.4 ps, on the input port paths into
the fingerprint stage's write data registers, which carry hold buffers for the ports' zero minimum
delay at FF.

Top and the way enable ECO
--------------------------

The top's RTL did not change. Its synthesis reads the partition's new slow view, and its flow ran
again from the floorplan, each partition counted at the partition's own sign-off power. Two
attempts needed a fix:

* The first rebuilt top signed off at setup +10.6 ps and hold +8.6 ps on its own, but flat timing
  failed in func and bist at SS (``make flat_timing``)::

      func SS setup wns_ps -7.3 tns_ps -17.9
      Startpoint: key_len[6] (input port clocked by clk)
      Endpoint: u_bist_collect.bist_done$_DFF_P_

  Flat timing takes the port reference from the mean clock arrival over both levels, and seven in
  eight of those registers are the partitions'. The top's clock balance had left the partitions'
  registers 14 ps after the top's by the flow's estimate, with one delay buffer ahead of the
  partitions, and sign-off's extraction put the partition clock pins another 15 to 20 ps later. In
  flat timing the partition registers came about 30 ps after the top's (463 ps reference against
  445 ps at ``bist_done``), which the top's input ports paid. The balance now aims the partitions'
  registers 15 ps ahead of the top's (``PARTITION_CLOCK_LEAD``), which leaves out that buffer:
  the flow puts them at 425.4 ps against 444.6 ps at SS, and flat timing gives func +16.6 ps of
  setup and +2.1 ps of hold. The hold is thinner because the same reference moved earlier, on the
  top's key inputs at FF.
* The way enable patch on the rebuilt top moved three released cells by one site each
  (``rebuffer11792``, ``rebuffer3027``, ``rebuffer3997``), which the frozen check fails. A probe
  after each step found ``repair_design`` and ``repair_timing`` moving them while they were only
  dont_touch. The released cells are now also locked while repair runs, repair is asked for no cell
  moves, and the stage stops if a released cell moved, turned or changed size.

The patch's plan changes with the top's netlist, so its size goals were set again from the trial
round on the first rebuilt top: 366 cells added, 201 removed, none moved or resized, and 989 nets
rerouted, with about 5% on each (385, 211, 0, 0 and 1,040). On the rebalanced top the patch adds
344 cells, removes 200 and reroutes 972 nets.

Release faults
--------------

``sram_gate_open_in_shift`` and ``sram_clock_cut`` now edit the gate of segment bank (0, 0)
(``tests/cases/sram_gate_open.sed``, ``sram_clock_cut.sed``). On release 1.2's final netlist each
failed its own check again, by hand ahead of the release run::

    SCAN 9 macros, 648 macro clock edges, 54 words changed          (make scan_shift_way)
    SCAN SHIFT FAIL
    func: 9 macros, 266 untimed data pins                           (make sram_slack)
      untimed g_stage[0].u_segment.g_bank[0].u_bank.u_macro/rd_out[0]

The SRAM slack check's new items were seen to fail too, with one gate's enable tied high (``gate
enable of u_fingerprint.u_bank.u_macro ... ENA not timed``) and with ``scan_en`` freed in the
constraints (``scan_en is timed into ... u_gate.g_x4.u_cell/ENA as a one-cycle path``).

Release run
-----------

``make -k -j 2 release`` ran on a fresh clone of commit dc2d389 with an empty build folder, two
recipes at a time with 8 threads each. It built both levels and the patched top from their
sources, ran the sign-off command under the release bars on all three configurations with their
release faults, then the own checks and flat timing of both tops, the final equivalence proofs,
the BIST of every macro and the hand-off. It ended with exit 0 after 4,720 s (79 minutes). The figures equal those recorded in
``runs/signoff.csv`` from the sign-off runs of commit 5616e71 (``record`` passed at every level)::

    SIGNOFF PASS keymatch_way: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS keymatch: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS keymatch-way_enable: 31 passed; not applicable: lock, antenna, rebuilt

    keymatch_way         faults 8 of 8, record 23 of 23, goals 2 of 2 (47.22 mW)
    keymatch             levels 1 of 1, goals 5 of 5 (420.22 mW), faults 9 of 9 (933 s), record 24 of 24
    keymatch-way_enable  frozen 6 of 6, goals 10 of 10 (420.32 mW; 344 added, 200 removed,
                         972 rerouted), faults 1 of 1, record 24 of 24

The clone lies outside the project's folder, so the ``lock`` check had no lock to compare with
and was not applicable; ``signoff lock`` passed in the working checkout. A first release run on
5616e71 failed the partition's release fault ``sram_read_late``: a macro 5% late still left
25.5 ps on the read paths, so the SRAM slack check passed on the planted fault. The fault now
plants 10% (``tests/cases/macro_late.sdc``), which fails the check at 14.6 ps.

Own checks on the patched top::

    SCAN SHIFT PASS (partition: 6 chains, longest 584, 648 cycles, 0 macro clock edges;
                     top: 54 chains, longest 742, 806 cycles, 0 mismatches, 0 macro clock edges)
    RESET XCHECK PASS (patched RTL, partition netlist)
    pass both levels 149499 cells, 0 SLVT, 0.0 % against 32 %
    pass standard cells at SS: load 100.931 mW, idle 2.921 mW, 2.9 % against 15 %
    pass func   out of a macro        36.4 ps  g_stage[3].u_segment.g_bank[0].u_bank.u_macro/rd_out[111]
    func SS setup wns_ps 15.2   func FF hold wns_ps 1.7
    bist SS setup wns_ps 15.9   bist FF hold wns_ps 1.3
    shift FF hold wns_ps 16.7
    equivalence: keymatch final netlist equals its RTL  (patched top against the patched RTL)
    pass  VDD 576 feed points on 144 pads
    pass  signoff/keymatch-way_enable.removed.toml names the 200 cells that the patch removes
    pass  way_enable test at WAYS = 5
    BIST MACROS PASS 73 of 73

=============================================  =====================  =====================
Figure                                         Release 1.1            Release 1.2
=============================================  =====================  =====================
Partition setup / hold (sign-off)              +24.4 / +7.6 ps        +8.4 / +7.4 ps
Top setup / hold (sign-off)                    +25.4 / +4.7 ps        +11.0 / +8.6 ps
Patched top setup / hold (sign-off)            +24.2 / +5.1 ps        +1.9 / +8.7 ps
Flat func, setup / hold (patched top)          +21.7 / +5.1 ps        +15.2 / +1.7 ps
Flat bist, setup / hold (patched top)          +21.8 / +4.9 ps        +15.9 / +1.3 ps
Flat shift, hold (patched top)                 +13.5 ps               +16.7 ps
Partition power, workload / idle window        80.95 / 35.77 mW       47.22 / 35.76 mW
Patched top power, workload / idle window      692.2 / 649.9 mW       420.3 / 379.8 mW
Idle standard-cell power                       3.1%                   2.9%
Static IR drop, partition                      0.29%                  0.37%
Static IR drop, patched top (VDD / VSS)        1.59% / 1.69%          1.51% / 1.47%
Way enable patch: added / removed / rerouted   353 / 194 / 944        344 / 200 / 972
=============================================  =====================  =====================

The patched top's setup slack is its key input ``key_data[226]`` into ``u_ingress.key_bytes[226]``,
which carries the hold guard buffer that release 1.1's patch put there for flat hold at FF. The
partitions at the top count at the partition's own sign-off power in both windows, so the top's
idle figure is mostly theirs.

DRC beyond one draw
-------------------

Sign-off's deck checks 51 of the partition's 252 windows in a run. ``make drc_draws_way`` ran
further seeds on release 1.2's final partition GDS (the same DEF as the release run's, which adds
only date stamps), two at a time with four threads each while other work went on, until the draws
together covered nine tenths of the die. With the whole run ``make signoff`` made as seed 0 and
seeds 1 to 44, ``scripts/drc_draws.py`` gave::

    keymatch_way: die 175.932 x 132.300 um in 18 x 14 windows
    distinct windows checked: 228 of 252 (90%)
    markers in rules that stock blocks do not break: none

Every draw passed, with 23,018 to 26,034 markers in the 12 rules that stock blocks break too,
which are not judged. The draw weights the windows by their content: the rows over the macros,
which hold only the routes across them, were drawn far less often than the logic rows below, so
45 draws took the union from 68% (13 draws) to 90%. Of the 24 windows left unchecked, 21 lie in
the ten upper rows of windows, where the segment banks stand. No further draw ran on the patched top, because no cores were spare while the release
ran; its release run checks 518 of its 2,590 windows.

Not run or not checked
----------------------

* The macros have a typical-only timing view, so every slack through a macro is an estimate, and
  the power of the macros is their typical Liberty and the flat allowance.
* The clock tree stage aims the branches on its own estimate; no rule keeps the final macro
  arrivals within a bound of the register mean.
* Flat hold at FF is +1.3 ps (bist) on the top's key inputs, the thinnest margin of the release.
* Idle power counts way 0's activity for all eight partitions, and each partition at the top
  counts at the partition's own sign-off power.
* No ATPG patterns were generated, and capture is not timed at speed. With a gate per macro a
  capture pulse clocks a macro only where its scanned-in bank enable is set.
* No tool here runs electromigration, dynamic IR drop or crosstalk analysis, and none ran.
