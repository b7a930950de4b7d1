Release 1.1
===========

Release 1.1 is commit 8eb4bd1. It adds ``WAY_ENABLE`` (0x07) to release 1.0 (commit 6003ec3) as
a functional ECO of release 1.0's routed top (``eco_way_enable.rst``). ``make -k -j 2 release``
ran on a fresh clone of that commit with an empty build folder. It built both levels of release
1.0 from their RTL and scripts, then the patched sources, their synthesis and the patch on
release 1.0's routed top, ran the sign-off command under the release bars on all three
configurations (no ``--only``, no ``--record``), with their release faults, then the own checks
and flat timing of both tops, the three final equivalence proofs, the BIST of every macro and
the hand-off. It ended with exit 0 after 99 minutes 31 seconds (5,971 s), with two recipes at a
time and 8 threads each. Every final DEF of both levels and of the patched top is byte for byte
that of the whole runs recorded in ``eco_way_enable.rst`` and ``top_signoff.rst``, and the GDS
files differ from those runs' only in the 1,272 bytes of their library and structure date stamps.

Sign-off
--------

::

    SIGNOFF PASS keymatch_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS keymatch: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS keymatch-way_enable: 32 passed; not applicable: antenna, rebuilt

    keymatch_way         PASS  lock, goals (1 of 1), faults (8 of 8, 35 s), record (23 of 23)
                         PASS  drc  the deck ran on 51 of the die's 252 windows
    keymatch             PASS  lock, levels, goals (4 of 4), faults (9 of 9, 910 s), record (24 of 24)
                         PASS  drc  the deck ran on 518 of the die's 2590 windows
    keymatch-way_enable  PASS  lock, levels, frozen (6 of 6), goals (9 of 9), faults (1 of 1, 2 s),
                               record (24 of 24)
                         PASS  drc  the deck ran on 518 of the die's 2590 windows

Release 1.0's two levels gave release 1.0's figures again (``release_1_0.rst``). The patched
top's equal those of ``runs/signoff.csv``: setup +24.2 ps (SS), hold +5.1 ps (FF), 692.2 mW, IR
drop 1.59% (VDD) and 1.69% (VSS), 353 cells added, 194 removed, none moved or resized, 944 nets
rerouted. Its fault drops one removed cell from ``signoff/keymatch-way_enable.removed.toml``, and
``make eco_frozen_check`` failed on it with ``differs from the plan's list``.

Own checks
----------

Release 1.0's own checks and flat timing passed with release 1.0's figures. On the patched top::

    SCAN SHIFT PASS (partition: 6 chains, longest 584; top: 54 chains, longest 742, 806 cycles,
                     0 mismatches, 0 macro clock edges)
    RESET XCHECK PASS (patched RTL, partition netlist)
    pass both levels 143060 cells, 0 SLVT, 0.0 % against 32 %
    pass standard cells at SS: load 104.051 mW, idle 3.241 mW, 3.1 % against 15 %
    pass func   out of a macro        26.9 ps  g_stage[1].u_segment.g_bank[0].u_bank.u_macro/rd_out[91]
    func SS setup wns_ps 21.7   func FF hold wns_ps 5.1
    bist SS setup wns_ps 21.8   bist FF hold wns_ps 4.9
    shift FF hold wns_ps 13.5
    equivalence: keymatch final netlist equals its RTL  (patched top against the patched RTL)
    pass  VDD 576 feed points on 144 pads
    pass  signoff/keymatch-way_enable.removed.toml names the 194 cells that the patch removes
    pass  way_enable test at WAYS = 5
    top floorplan check passed (6 chains, longest 742 flops; routing to M7)
    BIST MACROS PASS 73 of 73

``make handoff`` wrote release 1.1's 13 partition files (release 1.0's) and 14 top files (the
patched top's), from ``keymatch.gds`` (87.5 MB) to ``keymatch_bumps.txt``.

Before and after the ECO
------------------------

Release 1.0's top as signed off at 6003ec3 against the patched top of this run:

=============================  ===================  ===================
Figure                         Release 1.0 top      Release 1.1 top
=============================  ===================  ===================
Instances                      36,483               36,642
Cells added / removed          --                   353 / 194
Cells moved / resized          --                   0 / 0
Nets rerouted                  --                   944
Registers                      4,408                4,424
Longest top chain              734                  742
Setup slack, SS (top)          +25.4 ps             +24.2 ps
Hold slack, FF (top)           +4.7 ps              +5.1 ps
Flat func, setup / hold        +21.2 / +4.7 ps      +21.7 / +5.1 ps
Flat bist, setup / hold        +21.4 / +4.7 ps      +21.8 / +4.9 ps
Flat shift, hold               +13.4 ps             +13.5 ps
Partition setup / hold         +24.4 / +7.6 ps      +24.4 / +7.6 ps (unchanged)
Static IR drop, VDD / VSS      1.58% / 1.69%        1.59% / 1.69%
Power at the workload          692.1 mW             692.2 mW
Idle standard-cell power       3.1%                 3.1%
SLVT share                     0.0%                 0.0%
=============================  ===================  ===================

DRC beyond one draw
-------------------

Sign-off's deck checks a fifth of each die's windows in a run. ``make drc_draws`` ran four more
seeds at each level, two at a time, on the same GDS files as this run's (the patched top's GDS
was built from the same DEF, byte for byte, and differs from this run's only in its date stamps;
the partition's is release 1.0's). The draws ran before this run, while its commit was prepared. The whole runs are taken as seed 0. ``scripts/drc_draws.py``
counted the windows that the draws covered together and the markers outside the stock rules::

    keymatch_way: die 175.932 x 132.300 um in 18 x 14 windows
    distinct windows checked: 119 of 252 (47%)
    markers in rules that stock blocks do not break: none

    keymatch-way_enable: die 737.100 x 340.758 um in 74 x 35 windows
    distinct windows checked: 1389 of 2590 (54%)
    markers in rules that stock blocks do not break: none

Each draw passed, with between 23,254 and 24,641 markers in the 18 rules that stock blocks
break too at the partition, and 1,198,307 to 1,267,610 at the top. No marker of another rule
was found, so nothing needed fixing. About half of each die is still unchecked by the deck.

Earlier attempt
---------------

The first run of ``make -k -j 2 release``, on commit 0255e83, failed the top's ``record`` check:
``fail setup_slack_ns: 0.010904, recorded as 0.025367``. Under ``-j 2`` the top's synthesis ran
before the partition's slow view was written, because the view was a prerequisite only when it
already existed. The partition was then a box without timing (12,651 cells, against 12,796).
Commit 8eb4bd1 makes the view a plain prerequisite; a sequential build, as at release 1.0, is
unchanged.

Not run or not checked
----------------------

* About half of each die's windows have not been checked by the deck (above), and the markers of
  the 18 rules that stock blocks break too are not judged.
* The kit has no antenna rules, so no antenna check ran.
* The macros have a typical-only timing view, so every slack through a macro, and the SRAM path
  slack, are estimates. Their layouts are black boxes, checked at their pins.
* Idle power counts way 0's activity for all eight partitions.
* No ATPG patterns were generated, and no capture mode is timed at speed.
* No tool here runs electromigration, dynamic IR drop or crosstalk analysis, and none ran.
* The project's own top equivalence proofs run with the checker's control rule off.
* ``WAY_ENABLE``'s cases run inside the release 1.0 bench runs (sign-off allows 12), and the
  sign-off mutant draw put 4 of its mutants in the patched logic. A review draw (``--seed 2``)
  left three survivors in release 1.0 logic (a fingerprint clock gate's enable, the BIST
  collector's ``running`` flag and a key pipe bit); they have no better test yet.
* The case of ways at or above ``WAYS`` runs only outside sign-off, at ``WAYS = 5``
  (``make eco_small_ways``), because sign-off's mutant check builds the bench at ``WAYS = 8``.
