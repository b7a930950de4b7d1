Release 1.4
===========

Release 1.4 mends two faults of the top level ``keymatch`` and lays the top out again. The
partition ``keymatch_way``, its sources and its layout scripts did not change (its SDCs' comments
aside), and release 1.1's way enable ECO was applied again to the rebuilt top by its own stage.

What changed
------------

* Insert length field (``rtl/keymatch_ingress.sv``, ``rtl/keymatch_hash.sv``,
  ``rtl/keymatch.sv``). A refused insert with an argument of 128 to 255 reported the bucket of its
  key masked and hashed with the argument less 128, because the key-in register's length compares
  and the hash's length byte took only bits 6..0 of a command's argument. The tag's byte compares
  now keep every byte when bit 7 is set, and bit 7 of the hash's length byte is a flop of its own
  ahead of the key-in register (a command with tag bit 7), so the hasher's input stage gains no
  term. A lookup's ``key_len`` stays seven bits. The locked testbench, reference model and the
  ECO's bench and model patches came with it; its ``registers`` run inserts every argument from 65
  to 255.
* Test controls in the top's layout (``flow/top/load.tcl``, ``flow/top/corners.tcl``). The top's
  layout stages had taken ``scan_en`` and ``test_mode`` off setup timing altogether. They now get
  the partition's multicycle: 15 functional periods (9.6 ns) for setup and hold at the launching
  edge. The final stage reports those paths at each corner (``reports/9_final.controls.txt``), and
  flat timing's new mode ``controls`` checks them through both levels. ``doc/test.rst``,
  ``doc/integration.rst`` and the SDC comments give that one rule.
* Way enable patch planner (``flow/eco/plan.py``). Of the released nets equal to a signal that the
  patch needs, the one driven nearest the new register's module, or nearest the changed released
  endpoint, is now tried first, whatever its driver but a port (attempts below).
* ``make view_clock_paths`` (``scripts/view_clock_paths.py``) prints the handed-off views' clock
  insertion ranges that ``doc/integration.rst`` gives.

The insert fault
----------------

The locked ``registers`` run, ``poppy``'s simulation of the RTL top with seed 1 (the simulator's own
command, as ``tools/README.rst`` names it), before and after the mend::

    before: ERROR edge 848: mismatch on the result of a insert accepted on edge 833: expected hit 0
            index 51d tag 1580 cfg 1 data 00000004, got hit 0 index 467 tag 1580 cfg 1 data 00000004
            BENCH FAIL: 10 errors in test registers
    after:  BENCH PASS

The hasher's input path costs nothing more. Synthesis of the top before and after the mend, with
the same partition view, estimates the worst path into ``u_hash.part_sum`` at +0.07 ps (from
``u_ingress.beat_command``, commit 4df3fbc) and +2.69 ps (the same start, the new RTL), with 12,750
and 12,770 cells. On the rebuilt top that path is among neither the final stage's 20 worst setup
paths nor flat timing's 10.

Test controls
-------------

The final stage of the rebuilt top and of the patched top reports every endpoint that each control
reaches, through the partitions' views at their pins (``9_final.controls.txt``, patched top)::

    SS scan_en setup wns_ps 7246.3 endpoints 4493 partition_pins 8 worst_at way[5].u_part/scan_en
    SS test_mode setup wns_ps 8045.2 endpoints 29 partition_pins 8 worst_at way[0].u_part/test_mode
    FF scan_en hold wns_ps 90.8 endpoints 4493 partition_pins 8 worst_at spare_top_24_dff_0/SE
    FF test_mode hold wns_ps 112.0 endpoints 29 partition_pins 8 worst_at u_combine.u_combined_gate.g_x1.u_cell/SE

The base top's differ by at most 2 ps (4,477 ``scan_en`` endpoints, without the patch's 16
registers). Flat timing's mode
``controls`` (``make eco_flat_timing``, on the sign-off run's netlists and parasitics) times the
same paths through the partitions' own cells, from the bist mode's input delay of 290 ps::

    controls SS scan_en setup wns_ps 7303.7 endpoints 32861 in_partitions 28376
             worst_at way[5].u_part/g_stage[3].u_segment.g_bank[1].u_bank.u_gate.g_x4.u_cell/ENA
    controls FF scan_en hold wns_ps 81.5 endpoints 32861 in_partitions 28376 worst_at spare_top_24_dff_0/SE
    controls SS test_mode setup wns_ps 8106.6 endpoints 213 in_partitions 192
             worst_at way[0].u_part/u_clock.u_root_gate.g_x4.u_cell/SE
    controls FF test_mode hold wns_ps 102.8 endpoints 213 in_partitions 192
             worst_at u_combine.u_combined_gate.g_x1.u_cell/SE

So the longest path from ``scan_en`` to a register or gate of either level, the 290 ps outside
included, takes about 2.3 ns of the 9.6 ns. The check was seen to fail: with a 150 ps clock
(``FLAT_PERIOD=150``, 15 periods of 2.25 ns) at -87.9 ps, and with the multicycle taken off
(``tests/cases/controls_one_period.sed``, the top's release fault ``test_controls_one_period``)
at -1,697.9 ps. The 15-period bound rests on the rule that the controls change at least 10 ns
ahead of the edge that takes them (``doc/test.rst``, Scan); no bench drives them with a tester's
timing, and no assertion checks that rule.

Attempts
--------

Each line is a build on the release 1.4 sources of its time, and each attempt that failed is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Build
     - Result
     - Cause and next step
   * - Top rebuilt on the unchanged partition
     - final stage setup +11.6 ps (SS), hold +10.0 ps (FF)
     - kept
   * - Patch as at release 1.3
     - patch routed at -23.3 ps, -16.2 ps at the final stage, into ``u_combine.combined_data[0]``:
       the result data's cone took ``key_ready`` from the port's own inverter at x = 20 um, and a
       repaired gate sat at x = 228 um, 100 um west of the rest of the cone
     - a changed released endpoint's candidates were taken by name; take the one driven nearest
       the endpoint
   * - Endpoints nearest
     - -0.4 ps at the final stage, on the released reset path into ``u_ingress.beat_valid``
       (+11.6 ps on the rebuilt top): the new registers took their reset term from the reset
       synchronizer's own output (a register output came first whatever its place), whose added
       load slowed that path by 12 ps
     - order candidates by the distance of their driver, ports last
   * - Distance first (released)
     - patch routed at +12.6 ps; final stage +10.8 ps (SS), +10.1 ps (FF); 365 added, 181 removed;
       sign-off +11.7 / +8.7 ps
     - released

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are from ``runs/release_1_3.rst``. Release 1.4's are from the sign-off runs
of commit 47a7922's layouts in the project's build (``--record``, which wrote ``runs/signoff.csv``),
the own checks and flat timing on those runs, and the release run below, which gave the same.

=============================================  =====================  =====================
Figure                                         Release 1.3            Release 1.4
=============================================  =====================  =====================
Partition setup / hold (sign-off)              +16.9 / +7.7 ps        +16.9 / +7.7 ps
Top setup / hold (sign-off)                    +4.7 / +8.3 ps         +10.6 / +8.4 ps
Patched top setup / hold (sign-off)            +6.7 / +7.4 ps         +11.7 / +8.7 ps
Flat func, setup / hold (patched top)          +6.6 / +2.0 ps         +21.2 / +7.7 ps
Flat bist, setup / hold (patched top)          +6.6 / +3.0 ps         +21.2 / +7.7 ps
Flat shift, hold (patched top)                 +16.3 ps               +12.3 ps
Test controls, setup / hold (flat, patched)    not timed              +7,303.7 / +81.5 ps
Partition power, workload                      47.37 mW               47.37 mW
Top / patched top power, workload              422.1 / 422.4 mW       419.5 / 419.6 mW
Static IR drop, patched top (VDD / VSS)        1.46% / 1.58%          1.51% / 1.42%
Static IR drop, partition                      0.26%                  0.26%
Chains, partition / patched top (longest)      590 / 753              590 / 753
Top chains (patched)                           753, 752, 745 (3),     753, 753, 745 (3),
                                               744                    744
Distance to a free spare, partition / top      27.4 / 35.8 um         27.4 / 35.9 um
Way enable patch: added / removed / rerouted   354 / 186 / 913        365 / 181 / 917
=============================================  =====================  =====================

The top's worst setup paths are now the key inputs into ``u_ingress.key_bytes`` (+10.6 ps at the
top, +11.7 ps at the patched top), and flat timing's worst are the broadcast's paths into the
partitions' key pipes (+21.2 ps); the hasher path of release 1.3 (+4.7 ps) is gone from both
lists. Flat hold is now limited inside the partitions (+7.7 ps, the partition's own figure), no
longer by the key inputs. Flat shift hold fell from +16.3 to +12.3 ps, on the scan link between
the two spare flops of top cluster 12, which the rebuilt placement put next to each other; it holds
against the 8 ps hold uncertainty.

DRC beyond one draw
-------------------

Sign-off's deck checks 51 of the partition's 252 windows in a run and 518 of a top's 2,590, drawn
by their content. ``make drc_draws_way`` ran seeds 1 to 50 on release 1.4's final partition GDS
in the project's build (the same DEF as the release run's), two to seven at a time with two
threads each, beside the release run and after it, and ``scripts/drc_draws.py`` gave with the
whole run as seed 0::

    keymatch_way: die 175.932 x 132.300 um in 18 x 14 windows
    distinct windows checked: 234 of 252 (93%)
    markers in rules that stock blocks do not break: none

Every draw passed, with 23,268 to 25,853 markers in the rules that stock blocks break too, which
are not judged. After 23 draws the cover was 199 windows (79%). The tops got no draw beyond their
sign-off runs' 518 windows each (20%); the release run's took about an hour on six threads, and
no further draw of a top was run.

Release run
-----------

``make -k -j 2 release SIGNOFF_JOBS=6`` ran on a fresh clone of commit 47a7922, placed beside the
project's checkout so that the ``lock`` check compared the lock (it passed at all three levels).
It built both levels and the patched top from their sources, with final DEFs equal to the
project's build line for line, and ended after 108 minutes with exit 0, nothing else heavy
beside it but DRC draws of the partition at two threads each::

    SIGNOFF PASS keymatch_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS keymatch: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS keymatch-way_enable: 32 passed; not applicable: antenna, rebuilt
    keymatch_way         faults 9 of 9, goals 2 of 2 (47.37 mW), record 23 of 23
    keymatch             faults 10 of 10 (1,144 s, test_controls_one_period among them),
                         goals 5 of 5 (419.52 mW), record 24 of 24; setup +10.6 ps, hold +8.4 ps
    keymatch-way_enable  frozen 6 of 6, goals 10 of 10 (419.63 mW; 365 added, 181 removed,
                         917 rerouted), faults 1 of 1, record 24 of 24; setup +11.7, hold +8.7 ps

and, from the own checks, flat timing and equivalence of both tops in the same run::

    SCAN 6 chains, longest 590, 654 cycles, 0 mismatches             (partition)
    SCAN 54 chains, longest 745, 809 cycles, 0 mismatches            (top)
    SCAN 54 chains, longest 753, 817 cycles, 0 mismatches            (patched top; 368 spare flops,
                                                                      0 macro clock edges)
    pass both levels 150246 cells, 0 SLVT, 0.0 % against 32 %        (patched top)
    pass standard cells at SS: load 100.238 mW, idle 3.218 mW, 3.2 % against 15 %  (patched top)
    pass func   out of a macro    42.6 ps  g_stage[2].u_segment.g_bank[1].u_bank.u_macro/rd_out[6]
    func SS setup wns_ps 21.2   func FF hold wns_ps 7.7               (patched top; top +21.7 / +7.7)
    bist SS setup wns_ps 21.2   bist FF hold wns_ps 7.7
    shift FF hold wns_ps 12.3
    controls SS scan_en setup wns_ps 7303.7   controls FF scan_en hold wns_ps 81.5
    equivalence: keymatch_way final netlist equals its RTL  (and both tops against their RTL)
    BIST MACROS PASS 73 of 73
    SPARE CHECK PASS (three levels); SPARE DISTANCE PASS 27.43 um / 35.90 um;
    spare_cluster_removed: SPARE DISTANCE FAIL 52.27 um, above the aim of 30 um
    top floorplan check passed (patched top: channels 11.12 um, longest chain 753, limit 800)

The hand-off (``make handoff``) wrote both levels' views, parasitics, constraints, chain files,
spare tables and the bump positions, and ``make view_clock_paths`` printed the insertion ranges
that ``doc/integration.rst`` gives. ``make macro_clock_figures`` on the project's partition run gave
release 1.3's figures (macro input hold 14.5 ps at FF, macro clock pins -14.2 to +7.0 ps from the
register mean at SS and -6.2 to +10.5 ps at FF).

Not run or not checked
----------------------

* The partition was rebuilt by its flow and signed off again with figures equal to release 1.3's;
  its GDS was not compared with release 1.3's, which was not kept. The rebuilt tops got only their
  sign-off runs' 518 of 2,590 DRC windows each.
* No bench drives ``scan_en`` and ``test_mode`` with a tester's timing, and no assertion checks
  the 10 ns rule on which their 15-period bound rests.
* The macros have a typical-only timing view, so every slack through a macro is an estimate.
* No tool here runs electromigration, dynamic IR drop or crosstalk analysis, and none ran. No ATPG
  patterns were generated.
