Release 1.0
===========

Release 1.0 is commit 6003ec3. ``make -k release`` ran on a fresh clone of that commit with an
empty build folder. It built both levels from the RTL to GDS, ran the sign-off command under the
release bars at both levels (no ``--only``, no ``--record``), with the release faults, and then
the own checks, flat timing, both final equivalence proofs, the BIST of every macro and the
hand-off. It started at 03:13:46 and ended with exit 0 after 73 minutes 16 seconds on 8 threads.
Both final DEF files are byte for byte those of the whole runs recorded in ``top_signoff.rst``.

Sign-off
--------

::

    SIGNOFF PASS keymatch_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS keymatch: 31 passed; not applicable: frozen, antenna, rebuilt

    keymatch_way  PASS  lock, goals (1 of 1), faults (8 of 8, 34 s), record (23 of 23)
                  PASS  drc  the deck ran on 51 of the die's 252 windows
    keymatch      PASS  lock, levels, goals (4 of 4), faults (9 of 9, 895 s), record (24 of 24)
                  PASS  drc  the deck ran on 518 of the die's 2590 windows

The figures equal those of ``runs/signoff.csv``: top setup +25.4 ps (SS), hold +4.7 ps (FF),
692.1 mW, IR drop 1.58% (VDD) and 1.69% (VSS); partition +24.4 ps, +7.6 ps and 0.29%.

Each release fault planted its bad input in a copy of the project and made its own check fail,
with the line below, while the same command passed on a clean copy (``own_check_faults.rst``).

Own checks
----------

::

    SCAN SHIFT PASS (partition: 6 chains; top: 54 chains, 72 macros)
    RESET XCHECK PASS (RTL, partition netlist)
    pass both levels 142901 cells, 0 SLVT, 0.0 % against 32 %
    pass standard cells at SS: load 103.945 mW, idle 3.206 mW, 3.1 % against 15 %
    pass func   out of a macro        26.9 ps  g_stage[1].u_segment.g_bank[0].u_bank.u_macro/rd_out[91]
    pass bist   out of a macro        26.9 ps
    func SS setup wns_ps 21.2   func FF hold wns_ps 4.7
    bist SS setup wns_ps 21.4   bist FF hold wns_ps 4.7
    shift FF hold wns_ps 13.4
    equivalence: keymatch_way and keymatch final netlists equal their RTL
    BIST MACROS PASS 73 of 73 in 15 s

``make handoff`` wrote the 13 files of the partition and the 14 of the top that
``doc/integration.rst`` lists, from ``keymatch.gds`` (87.1 MB) to ``keymatch_bumps.txt``.

Earlier attempts
----------------

Two release runs before this one failed in the faults check alone, because a fault's command
read a file that the release's order had not written yet on the clean copy:

========  =================  =================================================================
Commit    Level              Failing line, and fix
========  =================  =================================================================
24be260   keymatch_way       ``final_stage_negative_slack: the command fails without the
                             fault``: ``make stage_slack`` also read the top's summary, which
                             is built later. Each level got its own target (f83c4e5).
f83c4e5   keymatch           ``clock_period_600: the command fails without the fault``: flat
                             timing read the top's sign-off folder while that run was writing
                             it. The fault now times the flow's final netlists and parasitics
                             (6003ec3).
========  =================  =================================================================

Not run or not checked
----------------------

* The deck ran on a fifth of each level's windows (51 of 252, 518 of 2,590). The other windows
  of this layout have not been checked by it. 1,198,995 markers of the top lie in the 18 rules
  that stock blocks break too, which sign-off does not judge.
* The kit has no antenna rules, so no antenna check ran.
* The macros have a typical-only timing view, so every slack through a macro, and the SRAM path
  slack, are estimates. Their layouts are black boxes, checked at their pins.
* Idle power counts way 0's activity for all eight partitions.
* No ATPG patterns were generated, and no capture mode is timed at speed.
* No tool here runs electromigration, dynamic IR drop or crosstalk analysis, and none ran.
* The project's own top equivalence proof runs with the checker's control rule off.
