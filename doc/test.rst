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
Duration            at least 5,376 and under 5,500 cycles, counted in clock edges from the edge
                    that accepts the start to the edge on which ``bist_done`` rises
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

``WAY_ENABLE`` (release 1.1) affects neither BIST nor scan. BIST tests and clears every macro of
every way whatever the register holds, and leaves the register unchanged. Software may take a way
whose macro failed BIST out of service, since fail bit ``9w + m`` belongs to way ``w``.

BIST fail bits per macro
------------------------

``make bist_macros`` checks that BIST names each faulty macro alone. It simulates the RTL top 73
times, four runs at a time. In 72 runs the model of one macro reads one bit of one word stuck
(``+ram_stuck``, ``+ram_stuck_row``, ``+ram_stuck_bit`` and ``+ram_stuck_value``), and in the last
run no macro is faulty. Each run (``+test=bist_macro``) applies reset, starts BIST, waits for
``bist_done`` and reads BIST_FAIL0 to BIST_FAIL2 by packet. A faulty run passes only if
``bist_fail`` is high and the fail bits hold exactly bit ``9w + m``, and the run without a fault
only if ``bist_fail`` is low and every bit is clear.

The cases are in ``tests/cases/bist_macros.txt``, written by ``scripts/bist_macro_cases.py``. The
case of fail bit ``n`` puts its stuck bit in row ``(97n + 13) mod 256`` and in bit ``53n + 7``
modulo the word width, stuck at ``n mod 2``, so every case has a word of its own and both levels
occur on both macro sizes. The target fails if the list does not give every bit from -1 to 71
once, or if a run fails, times out, prints no pass line or puts its fault into other than one
instance. It ends with one line.

At commit c7f698d all 73 runs passed in 12 s (``BIST MACROS PASS 73 of 73``), and in the
release 1.0 run (commit 6003ec3) in 15 s. To see the check
fail, we swapped the expected bits of macros 13 and 14:

::

    sed -f tests/cases/bist_macros_swapped_bits.sed tests/cases/bist_macros.txt > /tmp/swapped.txt
    make bist_macros BIST_CASE_LIST=/tmp/swapped.txt

Both runs failed on their fail bits, and the target ended with ``BIST MACROS FAIL 71 of 73
passed`` and a non-zero exit. A list one line short and a time limit too short for a run also
failed it.

The test is not among the sign-off bench's runs in ``designs/keymatch.json``, because that bench
already has the twelve runs that sign-off allows. Time is no obstacle, since one such run
simulates in 0.1 s and the twelve take 4.4 s of the 40 s budget. The two ``bist_fault`` runs keep
a faulty fingerprint bank and a faulty segment bank in the sign-off checks.

Scan
----

Scan flops are the kit's SDFH cells. They have only an inverted output, so every flop on a chain
passes its bit on inverted, and a chain of odd length delivers its input inverted. The layout flow
swaps the flops for their scan twins after the floorplan and stitches the chains by place after a
first global placement. Chains stay within one level.

==============  ==================================  ==========================================
Level           Ports                               Chains
==============  ==================================  ==========================================
way ``w``       ``scan_in[6w + i]``,                six chains, two of 590 flops and four of
                ``scan_out[6w + i]``, ``i`` 0..5    589, 38 spare flops among them
top             ``scan_in[48 + i]``,                six chains of 753, 753, 745, 745, 745 and
                ``scan_out[48 + i]``, ``i`` 0..5    744 flops (``i`` = 1, 4, 0, 2, 3, 5), 64
                                                    spare flops among them
==============  ==================================  ==========================================

The figures are those of release 1.4, from the patched top. Its spare cells (``plan.rst``, Spare
cells) put two scan flops in each cluster, which the stitching takes like any register: 38 in each
partition and 64 at the top. The 16 flops of the two ``WAY_ENABLE`` copies join top chains 1 and
4, eight each. Release 1.2 had partition chains of 584 and 583 flops and top chains of 742 and 734.
Chains of odd length invert, and the chain report says which. Each partition's chains are wired
straight to top scan ports, through buffers and inverters that cancel, so all 54 chains shift in
parallel and the longest sets the shift length, 753 cycles (742 at release 1.2). The reset
synchronizer's two flops and the ``key_ready`` and ``res_valid`` registers have an asynchronous
clear and no scan twin, so they stay off the chains.

=========================  ===================  ===================  ==============================
Pin, gate or edge          Shift                Capture              Functional and BIST
=========================  ===================  ===================  ==============================
``test_mode``              1                    1                    0
``scan_en``                1                    0                    0
``rst_n``                  1                    1                    as in ``interface.rst``
``clk``                    up to 100 MHz        pulses at the shift  640 ps
                                                period
clock gates                open                 open                 by their enables
macro clock gates (1.2)    closed               by the macro's       by the macro's bank enable
                                                bank enable
macro edges (contract)     none                 at least on every    at least on every access
                                                access
other inputs               held                 pattern values       functional
=========================  ===================  ===================  ==============================

The macro gate row gives release 1.2's gates, one per macro. Release 1.1 had one gate per way in
front of all nine macros, closed in shift and open in capture and in functional and BIST mode.
The contract row is what the testbench checks and what any clocking of the macros must meet,
release 1.1's or release 1.2's. An access is an edge on which the macro's chip enable is set, so
it reads or writes.

``test_mode`` drives the test enable of every clock gate except the macros' own. Each macro gate
has its test enable tied low and is enabled by the macro's bank enable register with ``scan_en``
low, so the macros get no clock edge while the chains shift and keep their contents from one
pattern to the next. In capture a macro is clocked on a pulse only where its scanned-in bank
enable is set, and its write, address and data inputs come from the loaded flops. Release 1.1
clocked every macro on every capture pulse. The bank enable registers are scan flops, and the
gates are not, so the chains are as in release 1.1.

A test runs as follows:

1. Hold ``rst_n`` low for at least 4 edges of ``clk``, then high for the rest of the test.
2. Set ``test_mode`` high and keep it high.
3. Set ``scan_en`` high and shift 753 cycles. The shorter chains take their first bits as filler.
4. Set ``scan_en`` low, apply the pattern's inputs, strobe the outputs and give the capture
   pulses.
5. Set ``scan_en`` high and shift the captured state out while the next pattern shifts in.

``scan_en`` and ``test_mode`` are held constant in every signed-off mode. Layout, at the partition
and at the top, times their paths from the port with 15 functional periods (9.6 ns) for setup, from
the input delay of the bist mode (290 ps at the top, 384 ps at a partition), and checks their hold
at the launching edge from 0 ps, into the partitions' pins and registers included. So they must
change while ``clk`` is low and at least 10 ns ahead of the rising edge that takes them. Capture
has no signed-off mode of its own: its data paths are those that func and bist mode time at 640 ps,
but with every clock gate open. We therefore state capture at the shift period only.

``make handoff`` writes each level's chains as data to ``keymatch_way_scan_chains.csv`` and
``keymatch_scan_chains.csv`` in ``build/handoff``. Each has a header line and one line per flop, in
shift order, from the chain report of the stitching traced through the level's final netlist,
buffers and inverters included. At release 1.1 the top's file comes from the patched top, whose
chain report the patch stage writes again with the new flops in place.

=====================  ========================================================================
Column                 Content
=====================  ========================================================================
``chain``              scan port bit of the chain
``scan_in``            input port of the chain
``scan_out``           output port of the chain
``length``             flops on the chain
``position``           1 for the flop that ``scan_in`` feeds, up to ``length``
``flop``               flop instance; in the top's file a partition's flops follow the
                       partition instance and a slash
``partition``          top's file only: the partition instance the chain runs through, or
                       empty for the top's own chains
``partition_chain``    top's file only: the partition's own chain (its scan port bit)
``inverted_in``        1 if the flop stores the complement of the bit applied at ``scan_in``
``inverted_out``       1 if ``scan_out`` shows the complement of the flop's stored bit
``spare``              1 for a spare flop (``spare_*``), which holds 0 in function
``spare_flops``        spare flops on the chain
=====================  ========================================================================

The writer fails on any line of a chain report that it cannot read, on a flop that the netlist
does not place at that point of the chain, on an inversion that the report does not give and on a
scan flop left out. Each file is then compared with the chain lengths and inversions that the scan
shift testbench (``scripts/scan_shift.tcl``) takes from the same reports, and is kept only if they
agree. ``make chain_cases`` runs the writer on faulty inputs from ``tests/cases`` and fails if any
of them passes. ``make scan_shift`` shifts a pattern through every chain of each level's final
netlist in the simulator, and fails on a mismatch, on a macro clock edge during shift or on a
changed macro word.

Scan patterns
-------------

No ATPG patterns have been generated. The macros have no scan wrapper, so the logic on either side
of them is reached only through the macros themselves, and the patterns for it must work through
a model of the macros' read and write behaviour (``model/fakeram_256x64.sv`` and
``model/fakeram_256x128.sv``):

* The shadow logic between the macro outputs and the next registers (the key compare of the
  segment banks, and the fingerprint compare, the merge of updates and the BIST compare of the
  fingerprint bank) sees a word only after a read. A macro's output holds the
  word of its last read and is unknown until the first one. A pattern therefore reads a known word
  on one capture pulse and captures the comparators' result in the next registers on a second.
  The word is written by an earlier pulse of the same pattern or by an earlier pattern, since
  shifting leaves the macros untouched.
* The logic that drives the macros' enable, write, address and data inputs ends in the macro, so
  its faults are seen only in what a later read returns. A pattern writes a word through the logic
  under test and reads it back through the shadow logic in a later capture pulse or pattern. For
  an address fault the read address must hold a word that differs from the one written.

BIST covers the macros themselves and the engine's paths into them, at 640 ps.

Testbench checks
----------------

The testbench's checks below tie its runs to facts that a result alone does not show.

* After every reset, ``key_ready`` must rise on exactly the edge that ``interface.rst`` gives
  under Reset. The testbench releases ``rst_n`` a quarter period ahead of an edge, well clear of
  its setup window, so the extra edge that a release inside that window may cost never applies.
* ``bist_done`` and ``bist_fail`` are compared with the model on every edge, from the first edge
  after ``rst_n`` falls. The model clears ``bist_fail`` 14 edges after the BIST start, adds a
  way's fail bits on the edge after its last clear write and raises ``bist_done`` with the last
  way. The testbench sees that write at the fingerprint bank's pins, as the last of 256 writes in
  a row from address 0 that an edge without an access follows. Every run must end at least 5,376
  and under 5,500 cycles after its start.
* A BIST fault run that confines the stuck bit to one row of a segment bank (``+ram_stuck_row``)
  ends with a check of the address map in the plan. Entries in the eight buckets one address bit
  away from the faulty row, stored in the faulty bank's slot with the stuck bit at its healthy
  level, must all hit. An inverted or swapped address bit of the segment banks moves one of them
  onto the faulty word, and its lookup misses.
* The macro models count their clock edges, reads and writes, and keep their last address and
  the data of their last write, in a package of the testbench (``tb/keymatch_activity_pkg.sv``),
  one row per instance. The testbench places each row by way and macro from its instance path.

  The macro clocks are held to a contract rather than to release 1.1's gates, so that a clocking
  with a gate per macro, enabled by the macro's own chip enable and ``scan_en`` low, passes too:

  - every read and every write falls on exactly its due edge, with its address and data;
  - no macro is clocked later than 16 edges (the activity horizon) after its way's last beat or
    held pending entry;
  - no macro is clocked while ``scan_en`` is high, whatever the bank enables hold;
  - in a BIST run every macro's pins show March C-;
  - an edge on which a macro neither reads nor writes is neither required nor an error.

  Outside resets and BIST runs the testbench holds every macro to the reference model on every
  edge:

  - a macro clock edge more than 16 edges after a beat or a held pending entry of its way fails
    (a beat's last access is on its edge 14);
  - once 16 edges pass with no beat, every macro has made exactly the accesses that the beats
    call for since the last such point. A lookup, an accepted insert or delete and a read entry
    read the fingerprint bank, and a direct metadata write and a write-back write it. Segment
    bank ``(k, s)`` is read only for a lookup whose slot ``s`` passes the prefilter and whose key
    is longer than ``16k`` bytes, and written by an insert into slot ``s`` of such a length;
  - every read and write of the fingerprint bank is at the bucket of the slot six edges earlier,
    which is the way's beat in that slot or the entry that the slot writes back;
  - every read and write of segment bank ``(k, s)`` is at the bucket of the beat 8 + ``k`` edges
    earlier, and every write stores key bytes ``16k`` to ``16k + 15`` of an insert into slot
    ``s`` accepted on that edge, as the plan places them. Bytes at and above the key's length
    have no stored value and are not compared.

  The model does not follow the write-backs between a BIST start and the engine's flush, so the
  counts start afresh when a run ends and when ``key_ready`` rises after a reset. The metadata
  words that the fingerprint bank writes are compared at the pins only in BIST runs. Elsewhere a
  wrong word shows in later read entries and lookups. The shift and BIST parts of the
  contract are checked by the cases below.

  These rules catch the partition's mutants that change when or how often a macro is accessed
  (extra fingerprint and segment reads), and a key pipeline bit inverted or stuck, which acts
  alike on the stored and the compared key and so changes no result. A mutant that changes only
  what a macro's pins show on edges without an access is outside the contract. Release 1.1's one
  SRAM gate passed such edges, so the activity horizon caught a root clock gate held open there.
  With release 1.2's gate per macro no such edge reaches a macro, and a clock gate held open
  changes only power (``runs/mutant_draws.rst``, round g).
  At commit 7ca31b5, whose address rule also covered such edges, the function checks caught every
  mutant of the sign-off draw at both levels (``runs/top_signoff.rst``).

Further cases hold the design to rules of the interface and the plan that no result shows:

=================================  ==================  ==========================================================
Case                               Run                 Rule checked
=================================  ==================  ==========================================================
``forged_last_segment_entries``    ``collide``         a lookup one key bit away from an entry misses, for the 18
                                                       bits of segment 3 whose two keys can share a bucket
                                                       through their lengths (the other 110 cannot, since CRC-32C
                                                       is linear); segments 0 to 2 were covered already
``long_lookup_misses``             ``collide``         a lookup longer than 64 bytes misses, even where a slot
                                                       holds all of its bytes under its length and fingerprint
``merged_insert_versions``         ``collide``         every insert adds one to the slot's version, when three
                                                       inserts merge in either pending entry of every way
``lone_beat_stages``               ``isolated``        a lone 64-byte insert and then a lone lookup of its key
                                                       read the fingerprint bank on edge 6 and reach segment bank
                                                       ``(k, s)`` of its slot on edge 8 + ``k``, and the insert's
                                                       write-back writes the fingerprint bank on edge 8. Each
                                                       macro is clocked on those edges, at the key's bucket, and
                                                       the fingerprint bank and the slot's segment banks access
                                                       nothing on other edges
``segment_addresses_held``         ``isolated``        segment banks keep the last lookup's bucket while read
                                                       entries, deletes and metadata writes pass. These are
                                                       edges without an access, which only release 1.1's gate
                                                       gives; with a gate per macro the case checks nothing
``writebacks_behind_metadata``     ``same_way``        held entries are written back in the idle slots after
                                                       direct metadata writes
``scan_shift_and_reset``           ``reset`` and       no macro clock edge in 48 shift cycles, then a reset and
                                   ``reset_random``    normal traffic
``quiet_after_clear``              ``reset`` and       no macro clock edge after ``key_ready`` rises with no beat
                                   ``reset_random``
``reset_when_quiet``               ``reset`` and       a reset of a table that holds an entry in every way and
                                   ``reset_random``    has had no beat for longer than the activity horizon, so
                                                       that no way's clock is running when ``rst_n`` falls. Every
                                                       entry must be gone once ``key_ready`` rises
``scan_enable_over_accesses``      ``reset`` and       ``scan_en`` and ``test_mode`` raised at the shift period
                                   ``reset_random``    for 16 edges with bank enables set, once behind an insert
                                                       and three lookups sent on the edges just before and once
                                                       200 edges into a BIST run. No macro clock edge while
                                                       ``scan_en`` is high, and at least one access due in that
                                                       time (from the model for the beats, and from March C-,
                                                       which accesses every macro on every edge of a run). Then
                                                       a reset and normal traffic
``bist_march_activity``            ``bist``            every segment bank follows its fingerprint bank's March C-
                                                       access on the same edge, ten reads and ten writes a word.
                                                       Every macro writes solid words (all bits alike, equal at
                                                       adjacent addresses), then checkerboard words (adjacent
                                                       bits and adjacent addresses complementary), each the
                                                       complement of the word before at its address, and the
                                                       clear writes zero
``bist_behind_traffic``            ``bist``            a run started behind full traffic and held entries: the
                                                       exact March C- sequence at every macro's pins, the clear,
                                                       ``bist_fail`` on the edge on which ``bist_done`` rises
                                                       with a fault placed at run time in one macro of way 2, and
                                                       an empty table and empty entries afterwards
``bist_fail_bits_every_way``       ``bist``            two runs with one faulty macro in every way, the
                                                       fingerprint bank in the even ways and then in the odd
                                                       ways, and macro ``w + 1`` of way ``w`` in its other run.
                                                       The fail bits read by packet hold exactly the run's eight
                                                       bits ``9w + m``, and ``bist_fail`` is high as
                                                       ``bist_done`` rises
``bist_fail_each_way``             ``bist``            eight runs with one faulty macro in one way alone, ways 0
                                                       to 7 in turn, so that no way's fail input to the
                                                       collector hides behind another's. The fail bits read by
                                                       packet hold exactly the run's bit. In four runs the last
                                                       beat ahead of the start is an insert into the next way,
                                                       so the faulty way finishes first and ``bist_fail`` must
                                                       rise ahead of ``bist_done``
``bist_fail_every_macro``          ``bist``            one run with all 72 macros faulty at once. The fail bits
                                                       read by packet must all be set, and ``bist_fail`` must
                                                       be high as ``bist_done`` rises, so no fail bit held at 0
                                                       can hide behind the other macros of its way
=================================  ==================  ==========================================================

The last four cases place their faults through ``tb/keymatch_activity_pkg.sv``, which holds a
fault for each macro and which the macro models read on every access, beside the faults that a
run's plusargs place. Every way's fingerprint bank is therefore faulty in some sign-off run, not
only way 1's of the first ``bist_fault`` run.

The partition has a testbench of its own, ``tb/keymatch_way_tb.sv``, which sign-off runs with two
seeds as an extra bench of ``keymatch_way`` for coverage and mutants (not at a release). It drives
the partition's ports as the interface's partition section gives them and holds the ``mt_`` outputs
to zero in every cycle that is not the answer cycle of a beat, through resets of four edges in
mid-traffic, and ``mt_ready`` to the end of the 256-edge clear. The top's testbench cannot see
those outputs, because the top reads them only when it expects an answer. It also raises
``scan_en`` and ``test_mode`` at the shift period over an insert and two lookups, from before the
edge that takes the insert until after the last answer, and fails on any macro clock edge in that
time.

The partition's testbench drives the bucket and fingerprint ports itself, so it can place two
keys in one bucket with one length and fingerprint, which the top's hash allows only for a few
key bits. For every one of the 512 key bits it inserts a 64-byte key with the bit clear and then
looks up the same key with the bit set, and the lookup must miss. A bit of the key pipeline or
of a segment's write-data register stuck at either level makes it hit.

Each seed of the partition's testbench ends with two BIST runs behind traffic, the first with one
macro reading a bit stuck and the second with none. ``bist_done`` must fall within two cycles of
``bist_start`` and stay low for at least 5,000 cycles, and once it is high ``bist_fail`` must hold
exactly the faulty macro's bit, and then no bit. The interface gives no level for ``bist_fail``
while a run is on, so it is not judged then.
