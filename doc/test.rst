Test description
================

This note is for the chip test team. The key-match subsystem has memory BIST for all of its
SRAM macros, run at the core clock through a configuration packet, and full scan of its flops,
shifted at 100 MHz. Neither adds anything to a functional path into or out of a macro.

Memory BIST
-----------

Each way partition has one BIST engine for its nine macros. The top starts all engines with one
command and collects a fail bit per macro.

==================  ==========================================================================
Item                Value
==================  ==========================================================================
Start               configuration packet, opcode 7 (``key_len`` = 0, ``key_tag[15:12]`` = 7)
Algorithm           March C-: up or down (w0), up (r0, w1), up (r1, w0), down (r0, w1),
                    down (r1, w0), up or down (r0)
Backgrounds         solid, then checkerboard, on all nine macros of every way at once
End                 every fingerprint word is written to zero, so the table is empty
Duration            at least 5,376 and under 5,500 cycles from the command to ``bist_done``
Status pins         ``bist_done`` (the last run has finished), ``bist_fail`` (some macro failed)
Fail bits           registers 0x08 to 0x0A, read by packet (opcode 6); bit ``9w + m``
==================  ==========================================================================

Macro ``m`` of way ``w`` is the fingerprint bank for ``m`` = 0 and the segment bank of stage
``k`` and slot ``s`` for ``m`` = ``1 + 2k + s``. A run at 640 ps takes about 3.5 us. The test
program is:

1. Apply reset for at least 4 cycles and wait for ``key_ready``.
2. Send the BIST start packet and wait for ``bist_done`` to rise.
3. Read ``bist_fail``, or read BIST_FAIL0 to BIST_FAIL2 for the failing macros.

Lookups and updates sent during a run are answered as misses and as BUSY, and register packets
are served, so the fail bits can also be polled. Behaviour in the BIST window is given in
``interface.rst``.

Scan
----

Scan flops are the kit's SDFH cells. They have only an inverted output, so a chain inverts its
data once per flop, and a chain of odd length delivers its input inverted. The flow writes each
level's chains, their lengths, their inversion and their flop order to
``reports/scan_chains.txt`` in that level's build folder.

==============  ==================================  ==========================================
Level           Ports                               Chains
==============  ==================================  ==========================================
way ``w``       ``scan_in[6w + i]``,                six chains of 583 or 584 flops
                ``scan_out[6w + i]``, ``i`` 0..5
top             ``scan_in[48 + i]``,                six chains of 734 or 735 flops
                ``scan_out[48 + i]``, ``i`` 0..5
==============  ==================================  ==========================================

The figures are those of the layout at the commit named in the README. Each partition's chains
are wired straight to top scan ports, so they shift in parallel with the top's. The longest
chain sets the shift length, 735 cycles.

==============  ===========  =============  ==============================================
Phase           ``scan_en``  ``test_mode``  Clock
==============  ===========  =============  ==============================================
shift           1            1              ``clk`` at up to 100 MHz
capture         0            1              one or more ``clk`` pulses
==============  ===========  =============  ==============================================

``test_mode`` opens every clock gate except the macros' own, so every flop is clocked in shift
and capture. The macros' clock passes a gate that is closed while ``scan_en`` is high, so their
contents survive shifting. Patterns for the key comparators and the other logic behind the macros
therefore write known words to the macros in capture cycles, then read them and capture the
result, while BIST covers the macros themselves.

The reset synchronizer's two flops and the ``key_ready`` and ``res_valid`` registers have an
asynchronous clear and no scan twin, so they stay off the chains. ``rst_n`` must be held high during shift and capture.

The scan insertion and stitching are done by the layout flow after the floorplan and after a
first global placement. ``make scan_shift`` shifts a pattern through every chain of each level's
final netlist in the simulator, and fails on a mismatch, on a macro clock edge during shift or on
a changed macro word. No ATPG patterns have been generated.

Testbench checks
----------------

Two checks of the testbench tie its runs to facts that a result alone does not show.

* After every reset, ``key_ready`` must rise on exactly the edge that ``interface.rst`` gives
  under Reset. The testbench releases ``rst_n`` a quarter period ahead of an edge, well clear of
  its setup window, so the extra edge that a release inside that window may cost never applies.
* A BIST fault run that confines the stuck bit to one row of a segment bank (``+ram_stuck_row``)
  ends with a check of the address map in the plan. Entries in the eight buckets one address bit
  away from the faulty row, stored in the faulty bank's slot with the stuck bit at its healthy
  level, must all hit. An inverted or swapped address bit of the segment banks moves one of them
  onto the faulty word, and its lookup misses.
