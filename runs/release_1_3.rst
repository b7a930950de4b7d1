Release 1.3
===========

Release 1.3 puts spare cell clusters into the base layers of the partition and of the top, so
that a change of function found after the base layers are made can be wired in metal and vias
alone (``doc/plan.rst``, Spare cells). Release 1.2 (commit dc2d389) had none. The RTL, the bench,
the partition's ports and pins, the pipeline and the interface did not change. Both levels were
rebuilt by their flows with the spares, and release 1.1's way enable ECO was applied again to the
rebuilt top by its own stage.

What changed
------------

* Spare stage (``flow/common/spares.tcl``, stage ``5_2_spares`` of both levels). After global
  placement and before the stitching, clusters of 17 cells (two INV, BUF, two NAND2, two NOR2,
  AND2, OR2, AOI22, OAI22, XOR2, XNOR2, two SDFHx1, TIELO, TIEHI, all of the standard threshold)
  are put on free sites within 12 um of their targets and fixed. Gate inputs and flop D pins sit
  on the cluster's low tie, gate outputs are open, flop SE is on ``scan_en`` and CLK on the
  register tree (the way's root gate, ``clk`` at the top). Gates, ties and tie nets are
  dont_touch, flops only fixed.
* Spare check (``flow/common/spare_check.tcl``). Every stage from the creation on compares each
  spare's master, place, orientation, fixed status and tie wiring with the creation record and
  fails on a difference, and a failed stage now leaves no output (``.DELETE_ON_ERROR``).
  ``make spare_checks`` runs the same check on the final DEFs, and the partition's release fault
  ``spare_moved`` moves one spare gate to see it fail.
* The stitching, the tree stage and the threshold swap stage take the spares as they are. The
  way enable patch leaves spares out of its netlist listing and never takes a spare flop as a
  clock or chain neighbour of its new registers.
* Distance (``scripts/spare_distance.py``, ``make spare_distance_*``) and hand-off table
  (``scripts/spare_table.py``, in ``make handoff``).
* The flow's own checks count the spares: floorplan and chain checks, the chain writer and the
  shift testbench, the SLVT share, idle power and the equivalence proofs.
* Metal-only change method (``flow/spare_eco``) and its scratch sign-off configuration, below.

Places
------

=====================  ===========================================================  ========
Level                  Targets                                                      Clusters
=====================  ===========================================================  ========
Partition              two in each of the four segment channels (a quarter and
                       three quarters of the macro height, 3 um off both pin
                       edges); the fingerprint stage's update and write-back
                       control, the reply unit, the BIST engine, the key pipe's
                       stage gates; six along y = 24.1 um at a 29 um pitch; one
                       under the fingerprint bank                                   19
Top                    the command decoder, the register file, the combiner, the
                       BIST collector, the hasher; two staggered lines along the
                       spine at y = 151.9 and 188.9 um with a 60 um pitch, the
                       upper one closed at both ends                                32
=====================  ===========================================================  ========

The largest distance from a logic cell (taps, fill and spares aside) to the nearest cluster with
a free cell of each kind, from ``make spare_distance_way spare_distance_top spare_distance_eco``
on the final DEFs::

    keymatch_way  19 clusters, 14302 logic cells, worst input1293 27.43 um (37.83 um Manhattan)
    keymatch      32 clusters, 32724 logic cells, worst rebuffer29282 35.82 um (49.22 um Manhattan)
    patched top   32 clusters, 32892 logic cells, worst rebuffer29282 35.82 um
    spare_cluster_removed: SPARE DISTANCE FAIL 52.27 um, above the aim of 30 um

The aims are 30 and 40 um. The partition's worst cells are the input buffers along the pin edge,
between two clusters of the line.

Hold buffers in the segment channels (``scripts/channel_cells.py`` on the final DEFs). The clusters
stand in the middle 4 um of each 10 um channel. The pin-access columns, 3 um beside each macro pin
edge, hold most of the channels' hold buffers as before, and more of them than at release 1.2::

    channel  x from   x to     cells  hold  hold_in_columns  spare      (release 1.3)
          0    17.80    27.80    923   175              151     34
          1    61.24    71.24   1153   359              302     34
          2   104.68   114.68    909   184              163     34
          3   148.12   158.12    739   123              111     34
    channel  x from   x to     cells  hold  hold_in_columns  spare      (release 1.2)
          0    17.80    27.80    792    84               77      0
          1    61.24    71.24    984   213              174      0
          2   104.68   114.68    893   198              173      0
          3   148.12   158.12    681   106               87      0

The macro inputs get 6 ps more hold in layout from release 1.3 on (below), which added buffers
there. Every one of them was placed legally beside the clusters, and the partition has 2,984 hold
buffers in all against 3,204 at release 1.2.

Attempts
--------

Each line is a build to GDS or to a sign-off run on the release 1.3 sources of its time, and each
attempt that failed is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Build
     - Result
     - Cause and next step
   * - Partition, 17 clusters, line pitch 35 um
     - distance 29.06 um (input buffer on the pin edge)
     - too near the aim to keep; line pitch 29 um and a cluster under the fingerprint bank
   * - Partition, 19 clusters
     - sign-off PASS but ``record``: setup +23.9 ps, hold +7.1 ps, 47.33 mW; distance 27.49 um;
       worst macro input hold at FF 12.0 ps (release 1.2: 15.2)
     - one macro branch landed 9.4 ps after the register mean at FF; layout holds the macro
       inputs to 14 ps of hold uncertainty in place of 8
   * - Top on that partition, 32 clusters
     - the way enable planner stopped: "registers of the released top are not in the patched
       netlist: spare_top_00_dff_0 ..."
     - the planner's listing leaves spares out
   * - Patched top on that top
     - sign-off setup +22.5 ps, hold +3.5 ps (``key_data[139]``); flat func hold -3.9 ps at FF on
       the key inputs
     - the top's layout takes the key inputs' minimum delay 12 ps below 0 (``KEY_INPUT_HOLD_PS``)
   * - Partition with the macro hold margin (released)
     - sign-off PASS: setup +16.9 ps, hold +7.7 ps, 47.37 mW; macro input hold 14.5 ps
     - released
   * - Top on it, patch as at release 1.2
     - patch routed at -33.2 ps, repaired to -26.9 ps: reset into ``u_registers.way_enable`` from
       inverter ``_13778_`` at x = 21.5 um, 300 um from the register file
     - the planner took the equal reset net first by name
   * - Planner choosing the equal net nearest each endpoint
     - -35.8, repaired to -33.3 ps
     - a choice made for one endpoint was shared by the others of that signal
   * - Repair with cell moves and an area price of 100 (the range's end; 200 was refused)
     - unchanged, -33.3 ps; no released cell moved
     - kept; the price let the routed repair go further on later tops
   * - Top and patch built through ``make eco_route`` from the partition on
     - partition DEF differed from the same stage built by ``make way_route``
     - make passed the ECO's ``KEEP_PLACEMENT = 1`` and the top's ``NOISE_REPAIR = 0`` on to the
       stages that the ECO's targets built; both levels now set them
   * - Clean top with the key input margin, nearest-net planner
     - patch routed at -117.3 ps, repaired to -100.9 ps (reset into ``lk_wake[7]``)
     - planner reverted to the order by name
   * - Same top, planner by name
     - -33.5, repaired to -20.7 ps: ``key_data[226]`` -20.9 ps behind release 1.1's hold guard
       buffer, reset into ``u_registers.way_enable`` -20.7 ps (clock leaf 40 ps ahead of the mean)
     - the hold guard is dropped, since the key input margin covers it; new registers take the
       ungated leaf within 30 um nearest the mean arrival
   * - Leaf at the mean arrival
     - -20.2, repaired to -14.9 ps, reset into ``u_registers.way_enable`` and ``beat_valid``
       (-8.5 ps, a released register that shares the reset inverter)
     - the nearest-net choice for the new registers only, kept for their own module
   * - Near reset taps for the new registers (released)
     - patch routed at +9.4 ps and 9.6 ps of hold; sign-off setup +6.7 ps, hold +7.4 ps
     - released

Trial of a metal-only change
----------------------------

``make spare_trial`` ran on a copy of the release partition (``flow/spare_eco``). The pick took
the nearest functional data net with one load within 5 um of a spare inverter pair, at least
150 ps of setup slack and a released wire on M1 to M3::

    picked net2178: hold2247/A through spare_way_12_inv_0 and spare_way_12_inv_1
    load 0.55 um from the pair, setup slack 195.9 ps, hold slack 53.6 ps (functional mode)

``net2178`` joins two hold buffers on a write data path into a segment bank. The edits took
``hold2247/A`` off the net and put the pair between them. Every other net was held as special
wiring, and the four changed nets were routed on M2 and M3::

    SPLICE: 16005 nets as released, 4 routed anew (2 of them added): net2178 spare_way_12_inv_0_y
      spare_way_12_inv_1_y spare_way_12_tie_lo
    GDS M1: 328406 shapes released, 328408 patched (+2)
    GDS M2: 179164 shapes released, 179170 patched (+6)
    GDS V1: 1101335 shapes released, 1101337 patched (+2)
    GDS V2: 91150 shapes released, 91152 patched (+2)
    GDS M3: 147693 shapes released, 147696 patched (+3)

=======================================  ===============  ===============
Figure                                   Released         Patched
=======================================  ===============  ===============
Setup slack of the path at SS (flow)     195.9 ps         172.2 ps
Hold slack of the path at FF (flow)      53.6 ps          62.4 ps
Nets routed again                        --               4
Layers changed                           --               M1, V1, M2, V2, M3
=======================================  ===============  ===============

``make spare_trial_signoff`` ran the scratch configuration (``flow/spare_eco/
keymatch_way-spare_trial.toml``: ``[frozen] keep = ["base_layers"]``, ``layers`` V3 to M6, equiv
against the released netlist) with two threads::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        51 of 51 items passed  (and parasitics, electrical, corners, constrained,
                                               clocks, exceptions, sdc)
    SIGNOFF PARTIAL keymatch_way-spare_trial (not signed off): 13 passed; not run: lock, design, ...
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
    setup_slack_ns=0.016852 hold_slack_ns=0.00766

The block's worst slack is the released partition's (+16.9 ps setup, +7.7 ps hold), so the change
cost no margin. A first run of the same configuration stopped at ``equiv``, because the trial's
make target had not copied the released netlist into the start folder; the target now does.
DRC ran on the run's own 51 windows, and whether they hold the change's area was not looked at.

No spare was unreachable: the pair was wired on M2 and M3 without moving any neighbour.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are from runs/release_1_2.rst. Release 1.3's are from its release run
(below), and the macro figures from ``make macro_clock_figures`` and ``make sram_slack`` on the
same layout.

=============================================  =====================  =====================
Figure                                         Release 1.2            Release 1.3
=============================================  =====================  =====================
Spare clusters, partition / top                --                     19 / 32
Spare cells, partition / top                   --                     323 / 544 (17 kinds)
Spare flops, partition / top                   --                     38 / 64
Distance to a free spare, partition / top      --                     27.4 / 35.8 um
Partition cells (final, fill aside)            17,877                 17,998
Partition cell area (sign-off)                 2,285.8 um2            2,315.4 um2
Partition utilization, placed / routed         61.7 / 63.3%           61.9 / 63.5%
Partition setup / hold (sign-off)              +8.4 / +7.4 ps         +16.9 / +7.7 ps
Top setup / hold (sign-off)                    +11.0 / +8.6 ps        +4.7 / +8.3 ps
Patched top setup / hold (sign-off)            +1.9 / +8.7 ps         +6.7 / +7.4 ps
Flat func, setup / hold (patched top)          +15.2 / +1.7 ps        +6.6 / +2.0 ps
Flat bist, setup / hold (patched top)          +15.9 / +1.3 ps        +6.6 / +3.0 ps
Flat shift, hold (patched top)                 +16.7 ps               +16.3 ps
Worst read from a macro, SS (SRAM check)       36.4 ps                42.6 ps
Worst macro gate enable setup, SS              150.9 ps               153.5 ps
Worst macro input hold, FF                     15.2 ps                14.5 ps
Macro clock pins minus register mean, SS       -18.1 to -4.2 ps       -14.2 to +7.0 ps
Macro clock pins minus register mean, FF       -7.0 to +1.3 ps        -6.2 to +10.5 ps
Chains, partition / patched top (longest)      584 / 742              590 / 753
Partition power, workload                      47.22 mW               47.37 mW
Patched top power, workload                    420.3 mW               422.4 mW
Idle standard-cell power                       2.9%                   3.3%
Static IR drop, partition                      0.37%                  0.26%
Static IR drop, patched top (VDD / VSS)        1.51% / 1.47%          1.46% / 1.58%
Way enable patch: added / removed / rerouted   344 / 200 / 972        354 / 186 / 913
=============================================  =====================  =====================

The spares cost 0.18% of the partition's core and 29.6 um2 of cell area against release 1.2 (the
spares' 40.7 um2 less what repair spent elsewhere). The partition's worst setup path is still an
input port path, now ``lk_key[81]`` into ``u_keypipe.key_5[81]`` at +16.9 ps, where release 1.2's
was ``lk_key[32]`` into ``u_fingerprint.bank_data[32]`` at +8.4 ps; the rebuilt placement left
the fingerprint stage's write data paths more slack, and no change was aimed at them. The
macro input hold is within 1 ps of release 1.2's only through the layout's macro hold margin
(attempts above). The top lost 6.3 ps of setup and flat timing 8.6 ps, on the hasher path named
under Not run or not checked. The patched top gained 4.8 ps, since release 1.1's hold guard buffer
is gone from ``key_data[226]``.

DRC beyond one draw
-------------------

Sign-off's deck checks 51 of the partition's 252 windows in a run and 518 of the patched top's
2,590, drawn by their content. ``make drc_draws_way`` ran seeds 1 to 40 on release 1.3's final
partition GDS (the same DEF as the release run's), three at a time with two threads each while
other work went on, and ``scripts/drc_draws.py`` gave with the whole run as seed 0::

    keymatch_way: die 175.932 x 132.300 um in 18 x 14 windows
    distinct windows checked: 223 of 252 (88%)
    markers in rules that stock blocks do not break: none

Every draw passed, with 23,000 to 26,000 markers in the rules that stock blocks break too, which
are not judged. The aim of 90% was missed by five windows: the rows over the segment banks, which
hold only the routes across them, are drawn far less often than the logic rows below (release
1.2 took 45 draws to reach 90%), and the draws stopped when the release run needed the machine's
memory.

The patched top got no draw beyond its release run's 518 windows (20%). Two draws ran at two
threads each beside the release runs and had checked 254 of their 518 windows each after 90
minutes. They were stopped unfinished, and a stopped draw counts no window, after the kernel's
memory limit had killed the top sign-offs of a release run that shared the machine with them. At that rate a draw of the top takes about
three hours on two threads, and 90% would take a dozen draws or more.

Release run
-----------

``make -k -j 2 release SIGNOFF_JOBS=6`` ran on a fresh clone of commit dd5926d, placed beside the
project's checkout so that the ``lock`` check compared the lock (it passed at all three levels).
It built both levels and the patched top from their sources, with final DEFs equal to the
working build's line for line, and gave::

    SIGNOFF PASS keymatch_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS keymatch-way_enable: 32 passed; not applicable: antenna, rebuilt
    keymatch_way         faults 9 of 9, goals 2 of 2 (47.37 mW), record 23 of 23
    keymatch-way_enable  frozen 6 of 6, goals 10 of 10 (422.36 mW; 354 added, 186 removed,
                         913 rerouted), faults 1 of 1, record 24 of 24

The kernel's memory limit killed the top's sign-off of that run (``make: *** [Makefile:125:
signoff_top] Killed``), while further DRC draws of the partition shared the machine, so make
skipped what waits for it. The same command, ``signoff run signoff/keymatch.toml -j 6 --release``,
was run again by hand in the clone with nothing else beside it but the patched top's sign-off,
and ``make eco_own_checks eco_flat_timing`` ran in the clone after the patched top's sign-off::

    SIGNOFF PASS keymatch: 31 passed; not applicable: frozen, antenna, rebuilt
    keymatch             levels 1 of 1, goals 5 of 5 (422.14 mW), faults 9 of 9 (1,028 s),
                         record 24 of 24; setup +4.7 ps, hold +8.3 ps

    SCAN SHIFT PASS (partition: 6 chains, longest 590, 654 cycles; top: 54 chains, longest 753,
                     817 cycles, 0 mismatches, 0 macro clock edges, 368 spare flops)
    pass both levels 150436 cells, 0 SLVT, 0.0 % against 32 %
    pass standard cells at SS: load 102.968 mW, idle 3.373 mW, 3.3 % against 15 %
    pass func   out of a macro        42.6 ps  g_stage[2].u_segment.g_bank[1].u_bank.u_macro/rd_out[6]
    func SS setup wns_ps 6.6   func FF hold wns_ps 2.0
    bist SS setup wns_ps 6.6   bist FF hold wns_ps 3.0
    shift FF hold wns_ps 16.3
    equivalence: keymatch final netlist equals its RTL  (patched top against the patched RTL)
    BIST MACROS PASS 73 of 73
    SPARE CHECK PASS: 19 clusters, 323 spare cells as created  (and 32 clusters, 544 at the tops)
    SPARE DISTANCE PASS 27.43 um / 35.82 um; spare_cluster_removed: SPARE DISTANCE FAIL 52.27 um

The hand-off (``make handoff``) wrote both levels' views, chain files and spare tables
(``keymatch_way_spares.csv``: 323 spares in 19 clusters; ``keymatch_spares.csv``: 544 in 32).
The base top's own flat timing (``make flat_timing``) was started in the clone after its sign-off
and had not ended when this record was written; the patched top's flat timing above covers the
handed-off top.

Two earlier release runs did not count. The first, on commit 1b31e31, failed the partition's
release fault ``scan_chain_inversion_flipped``, whose edit no longer planted anything once chain 2
stopped inverting (fixed in dd5926d). The second, on dd5926d, lost both top sign-offs to the
memory limit while record runs and DRC draws of the top shared the machine.

``runs/signoff.csv`` holds the partition's figures recorded again from a run of release 1.3's
layout (``--record``, which a release run refuses). The record runs of both tops were stopped for
memory before they ended, so their rows are release 1.2's, which the release run's ``record``
check accepted within its bounds.

Not run or not checked
----------------------

* The top's own setup slack fell from +11.0 to +4.7 ps, and flat func setup from +15.2 to
  +6.6 ps, on the hasher's input path from ``u_ingress.beat_insert`` into ``u_hash.part_sum``,
  the path that synthesis already met with 0 ps to spare. The rebuilt top placed the hasher
  differently, with a spare cluster at its median, and no further top build was made for it. The
  patched top, which is handed off, signs off at +6.7 ps, better than release 1.2's +1.9 ps.
* Flat hold at FF stays thin on the top's key inputs (+2.0 ps in func on ``key_tag[4]``, +3.0 ps
  in bist), although the layout holds them to 12 ps more.
* The macros have a typical-only timing view, so every slack through a macro is an estimate.
* No tool here runs electromigration, dynamic IR drop or crosstalk analysis, and none ran. No ATPG
  patterns were generated.
