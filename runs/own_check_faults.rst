Own check faults
================

Every check of the project's own (the targets that sign-off does not measure, and the flow's
floorplan, slack, router, equivalence and feed-point checks) now has a release fault in
``signoff/keymatch_way.toml`` or ``signoff/keymatch.toml``. Sign-off plants each fault in a copy of
the project and its build, runs the check's make target there, and requires that the same command
passes on a clean copy and fails with the expected line on the planted one. The commands keep make
off the layout stages with ``-o`` on the planted file, because a copy does not keep the build's
dates, and each fault lists under ``needs`` the built files of over 1 MB that its check reads.

``signoff run signoff/keymatch_way.toml --release --only faults`` is refused ("a release runs every
check: drop --only"), and release faults run only under ``--release``, so they run in whole
release runs. The lines and times below are those of the release runs at commit 02645ae::

    signoff run signoff/keymatch_way.toml --release -j 4 --out build/signoff/faults_way2
    signoff run signoff/keymatch.toml --release -j 4 --out build/signoff/faults_top2

    SIGNOFF PASS keymatch_way: 30 passed    faults  8 of 8 items passed, 695 s   (run 22 min)
    SIGNOFF PASS keymatch: 31 passed        faults  9 of 9 items passed, 1496 s  (run 94 min)

Release 1.0 (commit 6003ec3, ``release_1_0.rst``) also caught all 17, with the checker's own
verdict line for the two equivalence faults.

Faults
------

Each command is the make target below, with ``-o`` on the planted file and, for flat timing, the
flow's final netlists and parasitics (``FLAT_MODES=func FLAT_CORNERS=SS``). The time is that of
the command on the planted copy.

============================  ======================  ==========================================  =====
Fault                         Make target             Line printed on the planted copy            Time
============================  ======================  ==========================================  =====
scan_chain_inversion_flipped  scan_shift_way          ``chain on scan_out[2], cycle``             1 s
sram_gate_open_in_shift       scan_shift_way          ``SCAN SHIFT FAIL``                         1 s
partition_reset_tied_high     reset_xcheck_way        ``key_ready did not rise within 300 edges   1 s
                                                      of the release``
sram_read_late                sram_slack              ``FAIL func   out of a macro``              17 s
sram_clock_cut                sram_slack              ``untimed g_stage[0].u_segment.g_bank[0]    17 s
                                                      .u_bank.u_macro/rd_out[0]``
bank_rotated                  way_check               ``is R90, not MY``                          1 s
final_stage_negative_slack    stage_slack_way         ``setup_wns_ps -5.0, not listed as          <1 s
                                                      keymatch_way_flow_slack``
final_port_inverted           way_final_equivalence   ``equivalence: keymatch_way final netlist   3 s
                                                      differs from its RTL``
top_chain_inversion_flipped   scan_shift_top          ``chain on scan_out[48], cycle``            1 s
bist_done_without_reset       reset_xcheck_rtl        ``RESET XCHECK FAIL``                       <1 s
partition_all_slvt            slvt_share              ``FAIL both levels``                        7 s
clock_period_600              flat_timing             ``func SS setup wns_ps -``                  63 s
partition_moved               top_check               ``is R0 in the south row``                  3 s
router_short                  router_drc_top          ``has 1 router violations, not listed as    <1 s
                                                      keymatch_flow_drc``
final_gate_inverted           top_final_equivalence   ``equivalence: keymatch final netlist       3 s
                                                      differs from its RTL``
feed_strap_moved              top_feed_points         ``differs from build/keymatch/reports/      <1 s
                                                      power_sources.toml: VDD 16 missing, 16
                                                      extra``
idle_window_running_bist      idle_power              ``FAIL standard cells at SS``               378 s
============================  ======================  ==========================================  =====

The first eight are the partition's, the rest the top's. Whole lines on the planted copies
include ``FAIL both levels 142901 cells, 106528 SLVT, 74.5 % against 32 %``, ``func SS setup
wns_ps -21.0`` (+19.0 on the clean copy) and ``FAIL standard cells at SS: load 103.945 mW, idle
79.590 mW, 76.6 % against 15 %`` (3.1% on the clean copy). A copy takes most of a fault's time:
the project is over 3 GB, and each copy holds every built file of up to 1 MB.

First runs
----------

The first release runs (partition at commit f8fc9fb, top at 24be260) caught every partition fault
(8 of 8, faults check 797 s, whole run 26 minutes) and 8 of the 9 top faults (faults check 1,734 s,
whole run 103 minutes). The flat timing fault failed on its clean copy::

    ERROR faults       8 of 9 items passed, 1734 s
          error clock_period_600: the command fails without the fault: make: *** [flow/top.mk:225:
          flat_timing] Error 1
    flat timing: no build/signoff/keymatch/layout/final.v; run the sign-off of both levels first

The check reads the netlist and parasitics of the top's whole sign-off run. That folder held no
``layout/final.v`` at the time (see below), and under ``make release`` the top's run empties it
before it plants its faults. The fault now points the check at the flow's final
netlists and parasitics (commit 6003ec3): 640 ps meets +19.0 ps and 600 ps gives -21.0 ps. The
stage slack fault likewise read the top's summary while the partition was released before the top
was built, and each level now has its own slack and router targets (commit f83c4e5).

After the release, the two equivalence faults were changed to match a result line of the
project's own (commits 8b53033, 5b7c4c0, 02645ae), so that the configuration quotes no message of
the checker. A partition run with the first version failed on its clean copy, because make's echo
of the recipe printed the line; the line is now built from a variable, and both runs above passed
with it.

Feed points
-----------

The top's IR feed points in ``signoff/keymatch.toml`` follow from the grid stage's two reports,
``bumps.txt`` and ``power_sources.toml``. They are not a copy of the second: the grid stage writes
four points a strap under each pad, every 4 um (1,152 a rail), while sign-off is fed at two points a
strap, 4 um either side of the pad's centre (576 a rail). The two lists share no point, so a plain
comparison fails on the signed-off layout.

``make top_feed_points`` (part of ``make checks``) derives the two-point lists from the reports and
compares them with the committed ones as sets. On the current layout it gives the committed lists
line for line, and ``--print`` writes them in the configuration's form for a renewal. A strap moved
by 1 um in the grid stage's report (``tests/cases/feed_strap_moved.sed``) gives::

      missing VDD ["M9", 16.5, 16.37]
      extra VDD ["M9", 15.5, 16.37]
    FAIL  feed points: signoff/keymatch.toml differs from build/keymatch/reports/power_sources.toml:
          VDD 16 missing, 16 extra

Weak points
-----------

* Idle power has a bad workload, not a bad layout. Held-open clock gates either stayed under the
  15% bar or stopped the workload before power was counted:

  ==========================================================  ====================================
  Planted in the final DEF (testbench)                        Result
  ==========================================================  ====================================
  root gate of every way held open (earlier)                  11.7%
  the same, with the top's broadcast gates open (earlier)     14.2%
  every clock gate of every way open (earlier)                workload fails, lookup mismatch
  root gates, and the top's broadcast, key-in and             workload fails, a macro clocked
  delay-line gates open (current)                             after its way's last beat
  key bus noise left on in the idle window (current)          4.8%
  ==========================================================  ====================================

  The earlier testbench is the one before its activity checks. With a BIST started as the idle
  window opens, one partition's cells draw 9.6 mW in the window against 7.4 mW under load, and the
  check reads 76.6%.
* An inverted gate inside the partition's netlist (``final_gate_inverted.sed``) leaves the
  partition's proof unfinished, not failed: the checker's control rule finds no partner for the
  root clock gate once a difference is found (70 s). The partition's fault therefore inverts an
  output buffer, which the proof finds unequal in 3 s.
* The flat timing fault times the flow's extraction, not sign-off's.
* The grid stage's comment in ``flow/top/2_pdn.tcl`` still says that sign-off gets a feed point
  every 4 um. It was left, since any edit of that script puts the top's layout out of date for make.
* Each fault is a sed script on a built file. A rebuild that renames what it matches leaves the copy
  unchanged, and the release run then reports the fault as not caught.
* The stage slack fault runs at the partition and the router fault at the top only.
