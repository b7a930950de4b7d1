Mutant draws at seeds 1 to 5
============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs
the bench against each. Its own draw (seed 0) caught every mutant at release 1.1. We ran the same
check with ``--seed 2`` to ``--seed 5`` at each of the three configurations, ``keymatch_way``,
``keymatch`` and ``keymatch-way_enable``, twelve draws in all, first with release 1.1's bench
(commit ce50a61) and again with the bench that answers their survivors (commit 4820806). The
design, the constraints and the draws did not change between the two rounds. Every survivor was
worked through against the interface and the plan; each one that a legal stimulus can observe
now fails a case written from the specification, and each one that none can observe is listed
below with the reason.

Each draw ran as::

    signoff run signoff/CONFIG.toml --only mutants --seed N -j 4 --out build/signoff/mut_ROUND_CONFIG_sN

with ROUND ``a`` for release 1.1's bench and ``c`` for the final one. A round ``b`` ran on an
intermediate merge of the cases and is not reported. Round ``d`` (seed 1, and seeds 2 to 5 again)
ran on the contract bench of commit be62d3a, and round ``f`` on the bench to be locked, commit
b15583a (``runs/bench_contract.rst``); their sections follow the first two rounds'.

Draws
-----

"Caught" counts mutants caught out of those drawn (30 and 20); mutants that sign-off proved
equivalent or set aside are replaced in the draw and not counted. Bars are 85% and 70%.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - Caught before (all, control)
     - Survivors before
     - Caught now (all, control)
     - Survivors now
   * - ``keymatch_way``
     - 2
     - 25, 18 (fails the bar)
     - #6, #7, #20, #26, #28, #94, #106
     - 29, 19
     - #7, #106
   * - ``keymatch_way``
     - 3
     - 26, 18
     - #8, #10, #16, #18, #91, #106
     - 28, 20
     - #8, #10
   * - ``keymatch_way``
     - 4
     - 29, 19
     - #19, #98
     - 30, 20
     - none
   * - ``keymatch_way``
     - 5
     - 26, 19
     - #5, #11, #18, #21, #99
     - 28, 20
     - #11, #18
   * - ``keymatch``
     - 2
     - 27, 20
     - #9, #15, #17
     - 28, 20
     - #9, #15
   * - ``keymatch``
     - 3
     - 29, 20
     - #21
     - 29, 20
     - #21
   * - ``keymatch``
     - 4
     - 25, 20 (fails the bar)
     - #10, #19, #20, #24, #26
     - 27, 20
     - #19, #20, #24
   * - ``keymatch``
     - 5
     - 26, 19
     - #18, #20, #27, #29, #101
     - 28, 19
     - #18, #20, #101
   * - ``keymatch-way_enable``
     - 2
     - 27, 20
     - #9, #15, #17
     - 28, 20
     - #9, #15
   * - ``keymatch-way_enable``
     - 3
     - 29, 20
     - #21
     - 29, 20
     - #21
   * - ``keymatch-way_enable``
     - 4
     - 25, 20 (fails the bar)
     - #10, #19, #20, #24, #26
     - 27, 20
     - #19, #20, #24
   * - ``keymatch-way_enable``
     - 5
     - 26, 18
     - #18, #20, #27, #29, #100, #108
     - 28, 19
     - #18, #20, #100

The draws at the patched top pick the same mutants as those at release 1.0's top wherever the
patch leaves the expression's text alone, so most survivors appear at both.

Survivors caught by new cases
-----------------------------

The line is the first error of the run that caught the mutant, from the second round's own
mutant runs (``mutants/runs/NUMBER.log``).

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Draw and number
     - Mutant
     - Case, run
     - First error on the mutant
   * - ``keymatch_way`` s2 #6
     - the partition's answer lines not reset
     - partition bench (``keymatch_way_tb``)
     - ``ERROR cycle 1195: mt_hit 00 mt_busy 0 mt_data a414c50a, expected 00 0 00000000 (no answer due)``
   * - ``keymatch_way`` s2 #26
     - stage 3 ``hit_out`` resets to ``01``
     - partition bench (``keymatch_way_tb``)
     - ``ERROR cycle 4: mt_hit 01 mt_busy 0 mt_data 00000000, expected 00 0 00000000 (no answer due)``
   * - ``keymatch_way`` s3 #16
     - ``busy_line`` resets with bit 5 set
     - partition bench (``keymatch_way_tb``)
     - ``ERROR cycle 11: mt_hit 00 mt_busy 1 mt_data 00000000, expected 00 0 00000000 (no answer due)``
   * - ``keymatch_way`` s2 #20
     - an insert in stage 1 does not keep the way's clock
     - ``lone_beat_stages``, ``isolated``
     - ``ERROR edge 2501: lone insert: macro 1 of way 7 not clocked on edge 10 of the beat``
   * - ``keymatch_way`` s2 #28
     - stage 0's load gate held open
     - ``segment_addresses_held``, ``isolated``
     - ``ERROR edge 2599: segment bank 1 of way 2 at address 108 on edge 8 of a read entry, the last lookup's is 56``
   * - ``keymatch_way`` s2 #94
     - stage 1 does not load the engine's address and data
     - ``bist_march_activity``, ``bist``
     - ``ERROR edge 5712: BIST: segment bank 3 of way 0 made a write at 16, its fingerprint bank a write at 0``
   * - ``keymatch_way`` s3 #18
     - the way answers busy to no command during the clear
     - ``quiet_after_clear``, ``reset``
     - ``ERROR edge 6376: activity: macro 1 of way 0 clocked 5 times after the clear with no beat``
   * - ``keymatch_way`` s3 #91
     - the macros' clock gate ignores ``scan_en``
     - ``scan_shift_and_reset``, ``reset``
     - ``ERROR edge 431: scan shift: the macros had 3456 clock edges in 48 cycles with scan_en high``
   * - ``keymatch_way`` s3 #106
     - the engine starts while a segment stage holds a beat
     - ``bist_behind_traffic``, ``bist``
     - ``ERROR edge 11122: mismatch on the result of a lookup accepted on edge 11107: expected hit 1 index 191 tag d701, got hit 0 index 190 tag d701``
   * - ``keymatch_way`` s4 #19
     - March element order wrong (element bit inverted)
     - ``bist_behind_traffic``, ``bist``
     - ``ERROR edge 16506: BIST of macro 1 of way 0 departs from March C-: element 4 of background 0 should read 255, the macro read 0``
   * - ``keymatch_way`` s5 #21
     - March element order wrong (compare inverted)
     - ``bist_behind_traffic``, ``bist``
     - ``ERROR edge 16506: BIST of macro 1 of way 0 departs from March C-: element 1 of background 0 should read 0, the macro read 255``
   * - ``keymatch_way`` s4 #98
     - lookups above 64 bytes pass the prefilter
     - ``long_lookup_misses``, ``collide``
     - ``ERROR edge 15123: mismatch on the result of a lookup accepted on edge 15108: expected hit 0 index 1a2 tag 8a84, got hit 1 index 1a2 tag 8a84``
   * - ``keymatch_way`` s5 #5
     - key pipe bit (byte 50, bit 4) stuck at 1
     - ``forged_last_segment_entries``, ``collide``
     - ``ERROR edge 14251: mismatch on the result of a lookup accepted on edge 14236: expected hit 0 index 122 tag cc84, got hit 1 index 122 tag cc84``
   * - ``keymatch_way`` s5 #99
     - held entries do not keep the way's clock
     - ``writebacks_behind_metadata``, ``same_way``
     - ``ERROR edge 1505: activity: macro 0 of way 2 made 2 reads and 2 writes, the beats call for 2 and 4``
   * - ``keymatch`` s2 #17, and the patched top
     - way 0's key pipe bit (byte 59, bit 3) stuck at 1
     - ``forged_last_segment_entries``, ``collide``
     - ``ERROR edge 14845: mismatch on the result of a lookup accepted on edge 14830: expected hit 0 index 19a tag bfa5, got hit 1 index 19a tag bfa5``
   * - ``keymatch`` s4 #10, and the patched top
     - way 2's fail bits load one edge late
     - ``bist_behind_traffic``, ``bist``
     - ``ERROR edge 16506: bist_fail is 0 on the edge on which bist_done rose, with macro 4 of way 2 faulty``
   * - ``keymatch`` s4 #26, and the patched top
     - way 4's version increment from a pending entry
     - ``merged_insert_versions``, ``collide``
     - ``ERROR edge 15331: mismatch on the result of a read entry accepted on edge 15316: expected hit 1 index 9ae tag 4827, got hit 1 index 9ae tag 4827``
   * - ``keymatch`` s5 #27, and the patched top
     - way 3's fingerprint bank never reports a mismatch
     - ``bist_fail_bits_every_way``, ``bist``
     - ``ERROR edge 27392: mismatch on the result of a register read accepted on edge 27377: expected hit 1 index 000 tag 6208, got hit 1 index 000 tag 6208``
   * - ``keymatch`` s5 #29, and the patched top
     - way 1's checkerboard is not a checkerboard
     - ``bist_march_activity``, ``bist``
     - ``ERROR edge 8273: BIST: macro 0 of way 1 wrote 0000000000000000ffffffffffffffff at 1 in write operation 0 of the checkerboard: a checkerboard word has adjacent bits alike``
   * - ``keymatch-way_enable`` s5 #108
     - way 2's held entries do not keep its clock
     - ``writebacks_behind_metadata``, ``same_way``
     - ``ERROR edge 1505: activity: macro 0 of way 2 made 2 reads and 2 writes, the beats call for 2 and 4``

Survivors that no legal stimulus can observe
--------------------------------------------

These change state inside the design, but under any stimulus that the interface allows neither
a top-level port nor a macro pin that the bench watches differs. The bench may not reach inside
the design, so it cannot see them. Each argument below was backed by simulation: port and macro
pin traces of the mutant and of the design were compared over the bench's runs and over a
targeted case, and were identical.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw and number
     - Mutant
     - Why no port or watched macro pin changes
   * - ``keymatch_way`` s2 #7, s3 #8; ``keymatch`` and patched top s4 #20, s5 #18
     - a key pipe register bit inverted (``key_6[498]``, ``key_8[141]``, way 3's ``key_5[383]``,
       way 2's ``key_6[368]``)
     - A pipe register feeds only the next pipe register and its segment's write-data register,
       which is both the data that an insert writes into the segment bank and the data that a
       lookup compares with the bank's word. The inversion is applied alike to both, so every
       match is unchanged. Key bytes are never read out, and BIST does not use the pipe.
   * - ``keymatch_way`` s5 #18
     - ``key_8[233]`` stuck at 0 (key byte 61, bit 1)
     - A stuck bit makes two keys that differ only in it match each other. They can only meet in
       one slot if an insert of one and a lookup of the other share a bucket, and with CRC-32C
       linear that depends only on the bit and the two lengths. For byte 61, bit 1 no pair of
       lengths from 49 to 64 gives a shared bucket (the bench's own search and a separate check
       agree), and bytes past an entry's length are not defined by the interface.
   * - ``keymatch_way`` s5 #11
     - ``s5_insert`` stuck at 1 in the enable of the key pipe's stage 6 clock gate
     - ``key_6`` then loads on every edge, but it is read only in cycles where the original also
       loaded it on the edge before, so it holds the same value whenever it is read.
   * - ``keymatch_way`` s2 #106
     - the way's reset does not clear the pending-entry state
     - The way's reset lasts six edges at least (four at ``rst_n``, the synchronizer and the
       reset registers). Reset goes straight to the clear, which blocks every beat, so every slot
       is free and both entries are written back within two edges, while the bank's enable and
       write are still held low. No stale word reaches the bank, and the left-over flags are
       rewritten before they are read.
   * - ``keymatch_way`` s3 #10; ``keymatch`` and patched top s4 #24
     - BIST flushes the pending entries while the pipeline still holds an update (s3 #10), or never
       flushes way 0's (s4 #24)
     - The top sends a way no beat from its BIST start until its ``bist_done``. The start's own
       slot and the next are free slots, so by the pending rule both entries are written back
       there, and both are empty before the engine's flush could act. Only flags that are
       rewritten before any read differ.
   * - ``keymatch`` and patched top s2 #9
     - the stage 6 clock gate of way 0's fingerprint stage held open
     - The gate clocks five registers (slot, entry, length, fingerprint and bucket of stage 6),
       which then copy stage 5 on every edge. Every reader of them is qualified by a stage 6 valid
       bit, whose cycle the original also clocked, so each read sees the same value. None of them
       drives a macro pin outside such a cycle. The change is in activity only, inside the way,
       where the bench may not look; no check of ports or macro pins can see it.
   * - ``keymatch`` and patched top s2 #15
     - the BIST collector's ``running`` flag stuck at 1 in way 5's fail-bit load
     - Way 5's fail bits are then reloaded after the run from its capture register, which is
       frozen outside a run and already holds the same bits, so nothing changes.
   * - ``keymatch`` and patched top s3 #21
     - the ingress keeps byte 36 of a command other than an insert only up to its argument
     - No command but an insert uses byte 36 of its payload. The byte reaches only the hash of a
       BIST start, whose bucket the interface does not define, and the fingerprint bank's address
       pins on edges with the bank's enable low.
   * - ``keymatch`` and patched top s4 #19, s5 #20
     - way 7's or way 6's ready return stuck at 1
     - Every way clears its bank in the same 256 edges from the same reset, so all ready levels
       rise on the same edge and the other ways decide ``key_ready`` alone. Telling one way apart
       would need another ``WAYS``, which a bench may not set.
   * - ``keymatch`` s5 #101, patched top s5 #100
     - way 5's answer lines not reset
     - The lines empty within the way's six reset edges or show one ``mt_busy`` pulse after it,
       while the top reads a way's answers only for a beat that it sent, and none can be sent
       before ``key_ready`` rises 262 edges later. The partition's own bench catches the same
       mutant at ``keymatch_way`` (s2 #6), where the partition's outputs are visible.

Partition testbench
-------------------

Three survivors of the partition's draws change the partition's own outputs but not the top's,
because the top reads a way's ``mt_`` outputs only when it expects an answer. The partition
therefore has a testbench of its own, ``tb/keymatch_way_tb.sv``, listed as an extra bench of
``keymatch_way`` with two seeds. It drives the partition's ports as the interface's partition
section gives them, with resets of four edges in mid-traffic, and holds ``mt_hit``, ``mt_busy``
and ``mt_data`` to zero in every cycle that is not a beat's answer cycle, and ``mt_ready`` to the
end of the 256-edge clear. Sign-off counts an extra bench for coverage and mutants, but not at a
release, so the release draw still rests on the top's bench alone.

Reruns with the new bench
-------------------------

At commit 4b9af94, whose bench is that of 4820806, sign-off's function group ran at each
configuration (``signoff run CONFIG --only lock,function -j 3``), and the own checks that read the
bench ran with it. Each passed, and the figures that they give equal release 1.1's:

=================================  ===========================================================
Run                                Result
=================================  ===========================================================
``keymatch_way`` function group    PASS: bench 15 of 15, gate-level simulation 24 of 24, lines
                                   and branches 100%, mutants 30 of 30 and 20 of 20
``keymatch`` function group        PASS: the same counts; bench figures unchanged (throughput
                                   100%, latency 15, same-way 0.821, BIST 5,391 cycles)
``keymatch-way_enable`` function   PASS: the same counts
group
``make bist_macros``               ``BIST MACROS PASS 73 of 73 in 13 s``
``make eco_small_ways``            ``pass  way_enable test at WAYS = 5``
``make eco_own_checks``            scan shift of 54 chains in 806 cycles with no macro clock
                                   edge, reset X check, SLVT 0.0%, idle power 3.1%, SRAM slack
                                   26.9 ps; every item PASS
=================================  ===========================================================

The workload run is unchanged (its window, 951.68 to 4151.68 ns, and its hit share of 72% are
release 1.1's), so the activity behind the power figures and ``runs/power_breakdown.rst`` holds.
The gate-level runs include the new scan shift episode, which shifts random bits through the
final netlists' chains before its reset.

Bench time
----------

The twelve runs of sign-off's bench build, timed one at a time (best of three) on a machine running other jobs,
against sign-off's limit of 40 s for all runs together:

=========================  =============  =========
Run                        Release 1.1    Now
=========================  =============  =========
``bist`` seed 6            0.32 s         0.94 s
``bist_fault`` seed 12     0.34 s         0.42 s
``bist_fault`` seed 13     0.35 s         0.48 s
``collide`` seed 4         0.30 s         0.39 s
``isolated`` seed 5        0.05 s         0.06 s
``random`` seed 11         0.30 s         0.32 s
``random`` seed 3          0.30 s         0.34 s
``registers`` seed 7       0.05 s         0.07 s
``reset`` seed 8           0.10 s         0.15 s
``reset_random`` seed 9    0.10 s         0.17 s
``same_way`` seed 2        0.05 s         0.05 s
``workload`` seed 1        0.17 s         0.19 s
**Total**                  2.4 s          3.6 s
=========================  =============  =========

Draws at seed 1 (round d)
-------------------------

Sign-off's mutant check then ran with ``--seed 1`` at the three configurations, on the bench of
commit be62d3a (round ``d``), and the draws at seeds 2 to 5 were repeated on that bench. Seed 1
left three survivors at the partition and four at each top. Two of them are seen by new cases,
and five change nothing that a legal stimulus can show.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Draw and number
     - Mutant
     - Verdict
   * - ``keymatch`` and patched top s1 #0
     - way 3's fail bit of macro 7 stuck at 0
     - Caught by ``bist_fail_every_macro`` (``bist``), one run with all 72 macros faulty:
       ``ERROR edge 76270: BIST fail bits fffffffffbffffffff after a run with every macro faulty,
       expected ffffffffffffffffff``, after the register read of BIST_FAIL0 has failed on its data
       (``fffffffb``). The other BIST cases make one macro per way faulty, and in this seed
       none of them picked macro 7 of way 3.
   * - ``keymatch_way`` s1 #5
     - key pipe bit ``key_9[109]`` (byte 61, bit 5) stuck at 1
     - Caught by the partition bench's one-bit twins (seed 2): ``ERROR cycle 1290: mt_hit 10
       mt_busy 0 mt_data 00000000, expected 00 0 00000000 (answer)``. At the top no pair of
       lengths puts two keys one bit apart there into one bucket (bit 493 is not among the 18 of
       the forged-entry case), so the top's bench cannot see it and the release draw, which
       counts the top's bench alone, still does not.
   * - ``keymatch_way`` s1 #19
     - a lookup is taken while the way is blocked (``!blocked`` stuck at 1 in ``is_lookup``)
     - ``blocked`` is high only during the post-reset clear and from the edge after a BIST start
       until ``bist_done`` rises. The interface keeps ``lk_valid`` low in both windows, and the
       beat registers are held clear during the way's reset, so no lookup ever meets a blocked
       way. At the top, lookups in the BIST window are answered by the top and never reach a way.
   * - ``keymatch_way`` s1 #102
     - ``beat_any`` stuck at 1, so the fingerprint stage 5 gate stays open
     - The gate clocks slot, entry, length and fingerprint of stage 5, which then load on every
       edge. They are read only by stage 6, whose gate opens on a stage 5 valid bit, and that bit
       is set only on an edge that the original gate also clocked. Activity alone changes, inside
       the way, as for the stage 6 gate of ``keymatch`` s2 #9.
   * - ``keymatch`` and patched top s1 #15
     - test enable inverted at way 4's stage 3 load gate
     - The gate opens on every edge in functional use and follows its enable in test mode. Stage
       3 loads stage 2's bucket and ``key_9``, which change only on an edge that makes stage 3's
       enable true on the next one, so each register holds the same value whenever a read or a
       write uses it. After a BIST run the write-data register takes the key instead of the last
       pattern, one edge after the last compare has taken the pattern. The stage 3 banks differ
       only on edges without an access, which the contract leaves open, and the RTL carries no
       scan chain for test mode to break.
   * - ``keymatch`` and patched top s1 #92
     - way 7 never flushes its pending entries at BIST
     - As for ``keymatch`` s4 #24: the way gets no beat from the BIST start on, so both entries
       are written back in the free slots of the drain, before the march. Only the ready and
       order flags differ, and they are rewritten before a later update reads them.
   * - ``keymatch`` and patched top s1 #101
     - way 5 flushes its pending entries from the first drain cycle
     - As for ``keymatch_way`` s3 #10: the last beat ahead of the start reads its entries at
       stage 6 no later than the first drain cycle, and the flush takes effect on the edge after
       it. The write-back that the flush cuts short still writes the bank, and the march
       overwrites every word.

The one-bit twins also catch ``keymatch_way`` s5 #18 (``key_8[233]`` stuck at 0), which the table
of survivors above gives as unobservable at the top. Sign-off's draw at ``keymatch_way`` seed 5,
rerun on the new bench, leaves only #11 (``ERROR cycle 1282: mt_hit 10 mt_busy 0 mt_data
00000000, expected 00 0 00000000 (answer)`` for #18). The key pipe inversions were still
survivors in round ``d``; the segment write check of round ``f`` catches them.

The draws at seeds 2 to 5 on the bench of be62d3a left the survivors of round ``c`` and one more,
``keymatch`` s3 #94: way 2's root gate enable no longer forced on by ``!rst_n``. Round ``c``
caught it in the ``reset`` run, but only because one of its resets happened to fall on an idle way
2. Cases added since then changed the random stream, and in round ``d`` every reset found way 2
still busy, so the way's own activity kept its clock. A new case, ``reset_when_quiet`` in the
``reset`` and ``reset_random`` runs, inserts an entry into every way, lets the table go quiet for
longer than the activity horizon and then resets it. Way 2's clock then stays off through the
reset, its clear never runs, and its entry survives:
``ERROR edge 7477: mismatch on the result of a read entry accepted on edge 7462: expected hit 1
index 4a8 tag 447f cfg 1 data 00000000, got hit 1 index 4a8 tag 447f cfg 1 data 80ba3d26``.

The draws that lost a survivor were rerun on the new bench
(``signoff run CONFIG --only mutants --seed N -j 4``):

==============================  ================================  =================================
Draw                            Survivors on be62d3a               Survivors now
==============================  ================================  =================================
``keymatch_way`` s1             #5, #19, #102                     #19, #102
``keymatch`` s1                 #0, #15, #92, #101                #15, #92, #101
``keymatch-way_enable`` s1      #0, #15, #92, #101                #15, #92, #101
``keymatch`` s3                 #21, #94                          #21
``keymatch_way`` s5             #11, #18                          #11
==============================  ================================  =================================

The other repeated draws left exactly round ``c``'s survivors, whose reasons stand above.

With the three new cases (commits b2be620 and 352457b), sign-off's bench,
design and coverage groups passed at ``keymatch`` and ``keymatch_way`` with lines and branches at
100% (485 and 182 points at the top, 214 and 80 at the partition), and the bench passed at the
patched top with the regenerated ``eco/tb.patch``. The workload's figures are unchanged
(``bench_load_start_ns=951.68``, ``bench_load_end_ns=4151.7``, ``bench_hit_pct=72``), as are the
BIST cycles (5,391). Timed one run at a time, best of three, next to the bench of be62d3a on the
same loaded machine, the twelve runs take 5.37 s against 5.23 s; the ``bist`` run gains one BIST
run and the ``reset`` runs one reset. The partition's own bench gains about 1,030 cycles a seed.

Round f: the bench to be locked
-------------------------------

Round ``f`` ran on the bench of commit b15583a, which adds to round ``d``'s the segment bank
checks: every segment access at its beat's bucket, and every segment write against key bytes
``16k`` to ``16k + 15`` of its insert (``doc/test.rst``). The draw at seed 0 is that of sign-off's
function group (``--only lock,function``), and seeds 1 to 5 ran as above with ROUND ``f``. Seed 1
is compared with a draw on release 1.1's bench as last recorded (commit 07f1609), seed 0 with the
function group at commit 4b9af94, and seeds 2 to 5 with round ``c``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - Caught before (all, control)
     - Caught now (all, control)
     - Survivors now
     - Lost
   * - ``keymatch_way``
     - 0
     - 30, 20
     - 29, 20
     - #9
     - #9
   * - ``keymatch_way``
     - 1
     - 28, 19
     - 29, 19
     - #19, #102
     - none
   * - ``keymatch_way``
     - 2
     - 29, 19
     - 30, 19
     - #106
     - none
   * - ``keymatch_way``
     - 3
     - 28, 20
     - 29, 20
     - #10
     - none
   * - ``keymatch_way``
     - 4
     - 30, 20
     - 30, 20
     - none
     - none
   * - ``keymatch_way``
     - 5
     - 28, 20
     - 29, 20
     - #11
     - none
   * - ``keymatch``
     - 0
     - 30, 20
     - 30, 20
     - none
     - none
   * - ``keymatch``
     - 1
     - 28, 18
     - 29, 18
     - #15, #92, #101
     - none
   * - ``keymatch``
     - 2
     - 28, 20
     - 28, 20
     - #9, #15
     - none
   * - ``keymatch``
     - 3
     - 29, 20
     - 29, 20
     - #21
     - none
   * - ``keymatch``
     - 4
     - 27, 20
     - 28, 20
     - #19, #24
     - none
   * - ``keymatch``
     - 5
     - 28, 19
     - 29, 19
     - #20, #101
     - none
   * - ``keymatch-way_enable``
     - 0
     - 30, 20
     - 30, 20
     - none
     - none
   * - ``keymatch-way_enable``
     - 1
     - 28, 18
     - 29, 18
     - #15, #92, #101
     - none
   * - ``keymatch-way_enable``
     - 2
     - 28, 20
     - 28, 20
     - #9, #15
     - none
   * - ``keymatch-way_enable``
     - 3
     - 29, 20
     - 29, 20
     - #21
     - none
   * - ``keymatch-way_enable``
     - 4
     - 27, 20
     - 28, 20
     - #19, #24
     - none
   * - ``keymatch-way_enable``
     - 5
     - 28, 19
     - 29, 19
     - #20, #100
     - none

Every draw passes sign-off's bars. The segment write check catches the key pipe inversions
(``keymatch_way`` s2 #7 and s3 #8, both tops' s4 #20 and s5 #18) at the top's bench, for
example::

    ERROR edge 305: activity: segment bank 7 of way 6 wrote c5 as key byte 62, the insert's is c1

It also catches the stuck key bits ``keymatch_way`` s1 #5 and s5 #18 in the top's ``registers``
run, which round ``d`` caught only in the partition's bench. The survivor table above therefore no
longer holds for the key pipe rows. The rows for the other survivors still give their reasons,
and the seed 1 table gives those of seed 1.

One catch was lost. ``keymatch_way`` s0 #9 (``u_clock.wake`` stuck at 1) opens the beat registers'
clock gate on every edge. The beat bucket then reaches the fingerprint bank's address pins on
edges where the bank neither reads nor writes, and only the old address rule, which judged every
edge that followed another, saw it. The contract leaves such edges free, since a clocking with a
gate per macro has none, so the mutant changes activity alone and no check of the ports or of an
access can see it. The draw still passes its bars (29 of 30 and 20 of 20).

The survivors come to 16 distinct mutants in 26 entries (the patched top repeats the top's).

Not done
--------

* Sixteen distinct mutants survive the draws of round ``f``. For each, the tables above give the
  reason that no legal stimulus can observe it. The reasons rest on reading the RTL, and for the
  round ``c`` survivors also on trace comparisons in simulation; no formal proof of any of them
  was run.
* Four of them hold a clock gate open inside a way and change activity alone: the beat gate
  (``keymatch_way`` s0 #9), the fingerprint stage's stage 5 and stage 6 gates (``keymatch_way`` s1
  #102, ``keymatch`` s2 #9) and the key pipe's stage 6 gate (``keymatch_way`` s5 #11). No check of
  ports or macro pins can see what these gates must stop, and the bench may not look inside the
  design.
* The partition's own bench counts for mutants and coverage but not at a release. At the top and
  at the patched top the reset of way 5's answer lines (s5 #100 and #101) stays invisible.
* A mutant that round ``c`` caught by chance (``keymatch`` s3 #94) survived round ``d`` and is now
  caught by a case of its own. Other catches that depend on where a random reset falls may be as
  fragile; only this one was found.
* The draws ran with four threads each, three at a time; their run times in the logs are not
  comparable with a whole sign-off run.
