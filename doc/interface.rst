Key-match interface
===================

The key-match subsystem ``keymatch`` takes one beat per cycle on the key bus and returns one
result per accepted beat on the result bus, in order, exactly 15 cycles later. A beat is a
lookup when ``key_len`` is 1 to 127 and a configuration packet (a command) when ``key_len`` is 0.
There is one clock, ``clk``, and one reset, ``rst_n``. The number of ways is the top parameter
``WAYS`` (default 8, range 5 to 8).

This note is written so that a testbench can be built from it. Every number that a check needs
is given here once. It describes release 1.1. Release 1.0 is the same except that it has no
``WAY_ENABLE`` register (see Way enable).

Top-level ports
---------------

========================  =====  ==========  ====================================================
Port                      Dir    Bits        Use
========================  =====  ==========  ====================================================
``clk``                   in     1           core clock, 640 ps
``rst_n``                 in     1           reset, low active, asynchronous assertion
``key_valid``             in     1           a beat is present
``key_data``              in     512         key bytes, byte ``i`` in bits ``8i+7..8i``
``key_len``               in     7           key length in bytes; 0 marks a command
``key_tag``               in     16          lookup tag, or the command header
``key_ready``             out    1           beats are accepted
``res_valid``             out    1           a result is present
``res_hit``               out    1           lookup hit, or command accepted
``res_index``             out    12          ``{way[2:0], bucket[7:0], slot}``
``res_tag``               out    16          the beat's tag or command header
``res_cfg``               out    1           the result answers a command
``res_data``              out    32          read data or status of a command
``bist_done``             out    1           the last BIST run has finished
``bist_fail``             out    1           some macro failed the last BIST run
``scan_en``               in     1           scan shift enable
``test_mode``             in     1           test mode, every clock gate open
``scan_in``               in     ``CHAINS``  scan chain inputs
``scan_out``              out    ``CHAINS``  scan chain outputs
========================  =====  ==========  ====================================================

``CHAINS`` is ``WAYS * WAY_CHAINS + TOP_CHAINS`` (see the plan). In functional use ``scan_en``
and ``test_mode`` are held low.

Every output is driven from a register. While ``res_valid`` is low, the other result fields
(``res_hit``, ``res_index``, ``res_tag``, ``res_cfg`` and ``res_data``) are zero, except between
the fall of ``rst_n`` and the next rising edge of ``clk``.

Key bus
-------

A beat is accepted on a rising edge of ``clk`` when ``key_valid`` and ``key_ready`` are both
high. A beat presented while ``key_ready`` is low is dropped and gives no result. The bus has no
backpressure, so a new beat can be accepted on every edge.

``key_ready`` is a level. It is low from the fall of ``rst_n`` to the end of the table clear
that follows the reset, and high at all other times, including during BIST.

Every accepted beat gives exactly one result. If a beat is accepted on edge ``n``, its result
is on the result bus (``res_valid`` high) in the cycle that follows edge ``n + 15``. The
latency is measured from the key port to the result port, 15 clock edges, against the
specification's limit of 16.

Lookups
-------

A lookup with length ``L`` (``key_len`` = ``L``, 1 to 127) searches every way for the key
formed by bytes 0 to ``L - 1`` of ``key_data``. Bytes at and past ``L`` are ignored (they are
replaced by zero before the hash and every compare). An entry matches when it is valid, its
stored length equals ``L``, its stored fingerprint equals the lookup's and its stored key bytes
equal the lookup's.

======================  ===========================================================================
Result field            Lookup result
======================  ===========================================================================
``res_hit``             1 on a hit
``res_index``           on a hit, ``{way, bucket, slot}`` of the matching entry; on a miss,
                        ``{3'b000, bucket, 1'b0}`` with the key's bucket
``res_tag``             ``key_tag`` of the lookup
``res_cfg``             0
``res_data``            0
======================  ===========================================================================

Where several entries match, the lowest way in service wins (see Way enable), and within a way
slot 0 wins. A lookup with
``L`` above 64 is hashed like any other but never matches, because no entry longer than 64
bytes can be inserted, so it is answered as a miss.

Hash
----

The hash is CRC-32C (the Castagnoli polynomial, reflected form ``0x82F63B78``, initial value
``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over 65 bytes: key bytes 0 to 63 after masking, then
the length as one byte. For a lookup the length is ``key_len``, for an insert the header's
length field. With ``crc`` the 32-bit result, the bucket is ``crc[7:0]`` and the fingerprint is
``crc[31:16]``. As a check on the polynomial, the standard CRC-32C of the nine ASCII bytes
``123456789`` is ``0xE3069283``.

Table
-----

Each way holds 256 buckets of two slots, so the table holds ``WAYS * 512`` entries. Each entry
has 32 bits of metadata and up to 64 key bytes.

==========  =======  ===========================================
Bits        Field    Meaning
==========  =======  ===========================================
31          valid    the entry is in use
30..23      version  incremented by every insert into the slot
22..16      length   key length in bytes, 1 to 64
15..0       fp       fingerprint of the key (``crc[31:16]``)
==========  =======  ===========================================

The two slots of a bucket share one 64-bit metadata word: slot 0 in bits 31..0 and slot 1 in
bits 63..32. After reset and after BIST, every metadata word is zero, so the table is empty.
The stored key bytes of an entry are only read for lengths that the metadata allows, so they
have no reset value.

Commands
--------

A beat with ``key_len`` = 0 is a command. ``key_tag`` is the header, and ``key_data`` the
payload. Commands are never masked.

=======  ===========  ========================================================================
Bits     Field        Use
=======  ===========  ========================================================================
15..12   opcode       see below
11..9    way          target way of insert, delete, metadata write and read entry
8        slot         target slot of insert, delete and read entry
7..0     argument     insert: key length (1 to 64; a value above 64, bit 7 included, is refused); register commands:
                      register address
=======  ===========  ========================================================================

======  ================  ====================================================================
Code    Command           Payload and action
======  ================  ====================================================================
0       no-operation      nothing
1       insert            ``key_data`` holds the key; it is masked to the header's length and
                          hashed exactly as a lookup of that length, then written to
                          ``(way, bucket, slot)`` with valid set, the new length and
                          fingerprint, and the version read from the slot plus one (mod 256)
2       delete            bucket in ``key_data[7:0]``; clears the valid bit of
                          ``(way, bucket, slot)`` and keeps its other fields
3       metadata write    bucket in ``key_data[71:64]``; writes ``key_data[63:0]`` as the whole
                          metadata word (both slots) of ``(way, bucket)``
4       read entry        bucket in ``key_data[7:0]``; returns the metadata of
                          ``(way, bucket, slot)``
5       register write    writes ``key_data[31:0]`` to the register at the argument address
6       register read     returns the register at the argument address
7       BIST start        starts BIST of all macros in every way
8..15   (none)            refused
======  ================  ====================================================================

A command's result uses the same slot in the result stream as a lookup would.

======================  ===========================================================================
Result field            Command result
======================  ===========================================================================
``res_hit``             1 if the command was accepted, 0 if it was refused
``res_index``           insert: ``{way, bucket, slot}`` with the hashed bucket; delete, metadata
                        write, read entry: ``{way, bucket, slot}`` with the payload's bucket
                        (slot 0 for a metadata write); other commands: 0
``res_tag``             the header
``res_cfg``             1
``res_data``            accepted read entry or register read: the data; accepted other commands:
                        0; refused: the status code below
======================  ===========================================================================

The fields of a refused command are computed as if it were accepted, except ``res_hit`` and
``res_data``.

======  =============  =======================================================================
Code    Status         Cause (checked in this order)
======  =============  =======================================================================
2       BAD_OPCODE     opcode 8 to 15
3       BAD_WAY        insert, delete, metadata write or read entry with way ``>= WAYS``;
                       insert for a way out of service (release 1.1)
4       BAD_LENGTH     insert with an argument of 0 or above 64
5       BAD_ADDRESS    register read of an unlisted address; register write of an unlisted or
                       read-only address
1       BUSY           insert, delete, metadata write, read entry or BIST start while BIST runs;
                       insert or delete refused by its way's pending entries (see below)
======  =============  =======================================================================

A refused command changes nothing in the table or the registers, except that it is counted in
``REFUSED`` (updates only) and that a refused insert or delete may let its way write back a
pending word (not visible at the ports).

Registers
---------

Registers are 32 bits wide. Read-only registers and unlisted addresses refuse writes with
BAD_ADDRESS.

=======  ==============  ======  =========  ===================================================
Addr     Name            Access  Reset      Content
=======  ==============  ======  =========  ===================================================
0x00     CONTROL         rw      0x1        bit 0: counters enabled; bit 1: writing 1 clears
                                            every counter (reads 0); other bits read 0
0x01     STATUS          ro      --         bit 0: ready (``key_ready``); bit 1: BIST running;
                                            bit 2: BIST done; bit 3: BIST failed;
                                            bits 7..4: ``WAYS``; other bits read 0
0x02     LOOKUPS         ro      0          lookups answered
0x03     HITS            ro      0          lookups answered as hits
0x04     UPDATES         ro      0          inserts, deletes and metadata writes accepted
0x05     REFUSED         ro      0          inserts, deletes and metadata writes refused
                                            as BUSY
0x06     SCRATCH         rw      0          free for software
0x07     WAY_ENABLE      rw      see below  bit ``w``: way ``w`` is in service (release 1.1);
                                            bits 31..``WAYS`` read 0 and ignore writes
0x08     BIST_FAIL0      ro      0          fail bits 31..0
0x09     BIST_FAIL1      ro      0          fail bits 63..32
0x0A     BIST_FAIL2      ro      0          fail bits 71..64 in bits 7..0; other bits
                                            read 0
=======  ==============  ======  =========  ===================================================

The counters wrap at 2^32 and count only while CONTROL bit 0 is set. They count results as they
leave the result port. Register commands take effect in result order: a register read returns
the state after every result ahead of it (counters included) and after every earlier register
write. The BIST state is the exception, and a read reports it as of its own acceptance (see
BIST). A register write that sets CONTROL bit 1 clears the counters after counting every
earlier result, and a write that changes bit 0 applies from the next result onward.

``WAY_ENABLE`` resets to a 1 in every bit below ``WAYS`` (0xFF at ``WAYS`` = 8). Release 1.0
refuses both register commands at address 0x07 with BAD_ADDRESS.

Fail bit ``9w + m`` belongs to macro ``m`` of way ``w``: ``m`` = 0 is the fingerprint bank and
``m`` = ``1 + 2k + s`` the segment bank of stage ``k`` (0 to 3) and slot ``s``. Bits of ways
at or above ``WAYS`` read 0.

Way enable
----------

Release 1.1 lets software take ways out of service, for example a way whose macro failed BIST.
Way ``w`` is in service while bit ``w`` of ``WAY_ENABLE`` is set. Only ways below ``WAYS`` can be
in or out of service.

* A lookup ignores every match in a way out of service. The lowest matching way in service wins,
  and a lookup whose only matches lie in ways out of service is a miss (``res_index`` as for any
  miss). LOOKUPS and HITS count such results as they would count any lookup.
* An insert for a way out of service is refused with BAD_WAY. The check sits in the existing
  order, after BAD_OPCODE and before BAD_LENGTH, so such an insert with a bad length is refused
  as BAD_WAY.
* Deletes, metadata writes and read entries for a way out of service are served as before, so
  that software can empty or inspect the way before it returns to service. A way out of service
  gives no hit whatever they write. When its bit is set again, it finds exactly the entries that
  its valid bits then hold, so a way emptied while out of service gives no stale hit.
* A command for a way at or above ``WAYS`` stays BAD_WAY, read entry included, whatever the
  register's upper bits.
* A refused insert is a free slot for every way in the pending rule (see Updates and their
  ordering), as any refused command is.

A register write to ``WAY_ENABLE`` applies to every beat accepted after the write's beat and to
none accepted before it, for lookups and for refusals alike. A lookup accepted on the edge just
before the write sees the old value, and one accepted on the edge just after it sees the new
value. A register read returns the value after every earlier register write, as for any
register.

Reset sets every bit below ``WAYS``. BIST tests and clears every macro of every way whatever the
register holds, and leaves the register unchanged. A way out of service keeps its clock and its
traffic, so the register does not change power.

Updates and their ordering
--------------------------

Inserts, deletes and metadata writes are updates. Every lookup, read entry and update takes
effect in the order of the beats: a lookup or read entry sees exactly the updates accepted
before it and none after it. There is no window in which a half-written or half-deleted entry
can be seen. An insert to an occupied slot replaces its entry. A delete of an empty slot is
accepted and leaves the slot as it was.

Each way keeps two pending entries for fingerprint words that have been changed but not yet
written back to its fingerprint bank. They are invisible to lookups except through busy
refusals, whose rule follows. It is stated per way ``w`` and per slot, where slot ``t`` is the
beat accepted on edge ``t`` (or no beat). For way ``w``, slot ``t`` is

* a *read* slot when it is a lookup outside BIST, or an accepted insert, delete or read entry
  for way ``w``;
* a *direct* slot when it is an accepted metadata write for way ``w``;
* a *free* slot otherwise (no beat, or any other command, refused commands included).

Each pending entry is empty or holds a bucket and the slot ``u`` of its last update. Per slot,
in this order:

1. An insert or delete for way ``w`` on a bucket that an entry holds updates that entry
   (``u = t``). Otherwise it takes an empty entry. If neither entry is empty it is refused as
   BUSY, and the slot then writes back the held entry with the smaller ``u``.
2. A metadata write for way ``w`` on a bucket that an entry holds updates that entry
   (``u = t``). Otherwise it is written straight to the bank. It is never refused, except during
   BIST.
3. In a free slot, the held entry with the smaller ``u`` is written back, provided that
   ``u <= t - 2``.
4. An entry written back in slot ``t`` is empty from slot ``t + 1`` on. Slot ``t + 1`` can take
   it for any bucket, a metadata write in slot ``t + 1`` on its bucket goes straight to the bank,
   and it is never written back a second time.
5. Reset and BIST empty both entries.

Two free slots in a row therefore write back both entries, the older first, and an update
refused as BUSY and retried in the next slot is accepted.

A way writes back only in slots that do not use its fingerprint bank: idle cycles, and commands
that are not for that way. Under a full lookup load, updates that take the ways in
turn (way 0, way 1, way 0, and so on, with any number of lookups between them) are never
refused, because each update of one way is a free slot for the others and keeps at most two
entries of every way held. Updates to one way with nothing but
lookups between them, however far apart, find no free slot: the third is refused, its retry
succeeds, and from then on every such update is refused once, so each costs two slots. This is a
limit of the single-port fingerprint bank, which needs a read and a write for every insert or
delete.

BIST
----

A BIST start command runs March C- with a solid and a checkerboard background on all
``WAYS * 9`` macros at once, then writes zero to every metadata word. ``bist_done`` falls on the
edge that accepts the command and rises when every way has finished. A BIST run takes at least
5,376 cycles (two backgrounds of 2,560 and the clear of 256) and under 5,500 cycles, counted in
clock edges from the edge that accepts the start to the edge on which ``bist_done`` rises, against
the specification's limit of 10,000.

A beat is in the BIST window when it is accepted after the edge that accepts the BIST start and
no later than the edge on which ``bist_done`` rises. In the window:

* lookups are answered as misses;
* inserts, deletes, metadata writes, read entries and further BIST starts are refused as BUSY,
  after the checks that the status table places ahead of BUSY;
* register reads and writes and no-operations are served.

The beat accepted on the edge after the one on which ``bist_done`` rises, and every later one,
is served normally and finds an empty table. Lookups and updates accepted before the BIST start finish
with the table as it was. Lookups and updates in the window are answered by the top and never
reach a way. Lookups answered as misses in the window count in LOOKUPS, and updates refused as
BUSY in the window count in REFUSED.

A register read reports the BIST state as it was when the read was accepted:

==============================  ==================  ============================================
Field                           Read in the window  Read outside the window
==============================  ==================  ============================================
STATUS bit 1 (running)          1                   0
STATUS bit 2 (done)             0                   1 if a run has finished since reset
STATUS bit 3 (failed)           0                   OR of the fail bits below
BIST_FAIL0 to BIST_FAIL2        0                   fail bits of the last run that finished
                                                    before the read, 0 if none has since reset
==============================  ==================  ============================================

The ``bist_fail`` port is the OR of the fail bits, which the ways load when they finish. It
clears when the BIST start's own result is formed, 14 edges after the edge that accepts the
start, not on that edge. A way finishes on the edge after the one that writes the last word of
its clear, and its fail bits reach ``bist_fail`` on that edge, which can be a few edges ahead of
``bist_done`` for a way whose pipeline drained sooner than the last one's. ``bist_done`` and
``bist_fail`` are low after reset.

Reset
-----

There is one reset. ``rst_n`` is asserted asynchronously and must stay low for at least 4
rising edges of ``clk``, with the clock running. Its release passes a two-flop synchronizer
inside.

``key_ready`` and ``res_valid`` are low from the fall of ``rst_n``, without waiting for a clock
edge, so no beat is accepted while the reset is asserted. The other result fields, ``bist_done``
and ``bist_fail`` are cleared on the next rising edge. Beats in flight when the reset falls give no
result. The reset clears the pending entries, the registers (to their reset values), ``bist_done``
and ``bist_fail``, and stops a BIST run. It does not clear the macros itself; instead, after its
release every way writes zero to all 256 metadata words of its fingerprint bank. ``key_ready``
rises once every way has finished this clear, on exactly the 262nd rising edge after the first edge
that samples ``rst_n`` high, and so within 300 cycles. A release inside the setup and hold window
of an edge may be sampled by that edge or by the next one, so ``key_ready`` can then rise one edge
later than a release well ahead of that edge would give. The first beat accepted is the one
presented in the first cycle in which ``key_ready`` is high; any beat presented before is dropped
without a result.

Cases where requests meet
-------------------------

==================================================  ===========================================
Case                                                Outcome
==================================================  ===========================================
Lookup and update on one bucket                     beat order decides: the lookup sees the
                                                    table before the update if it came first,
                                                    after it otherwise
Two updates on one bucket, any distance             applied in beat order
Updates to one way in consecutive slots             applied in order; busy refusals follow the
                                                    pending rule above
Insert refused as BUSY                              no part of the entry changes
Metadata write on a bucket with a pending update    the write replaces the whole word, after the
                                                    earlier update
Read entry after an update on that bucket           sees the update
Two matching entries                                lowest way, then slot 0
Command to way ``>= WAYS``                          refused, BAD_WAY
Insert for a way out of service                     refused, BAD_WAY (release 1.1)
Delete or read entry for a way out of service       served (release 1.1)
Metadata write for a way out of service             served (release 1.1)
Matches in a way out of service and a higher one    the higher way wins if in service (release
                                                    1.1)
Lookup matching only ways out of service            a miss (release 1.1)
WAY_ENABLE write among lookups                      beats after the write see the new value,
                                                    beats before it the old one (release 1.1)
Insert with length 0 or above 64                    refused, BAD_LENGTH
Lookup with ``key_len`` above 64                    a miss
Opcode 8 to 15                                      refused, BAD_OPCODE
Register write then read of one register            the read returns the written value
Counter read among lookups                          counts every result ahead of the read
Commands during BIST                                see BIST
Beats during the post-reset clear                   dropped (``key_ready`` is low)
Update in the slot after a write-back of its way    takes the entry that was written back
Two BIST starts in a row                            the second is refused as BUSY, because it
                                                    falls in the first one's window
BIST start in mid-traffic                           earlier beats finish on the old table
==================================================  ===========================================

Partition ports
---------------

Each way is the hardened partition ``keymatch_way``. Every partition input and output is
registered inside the partition. Signals on the ``lk_`` and ``up_`` ports are driven by the
top's broadcast registers, one cycle before the partition's input registers load them.

==============  =====  ====  ==============================================================
Port            Dir    Bits  Use
==============  =====  ====  ==============================================================
``clk``         in     1     core clock
``rst_n``       in     1     registered reset from the top, synchronous, low active
``lk_wake``     in     1     a beat's control arrives on the next cycle
``lk_valid``    in     1     lookup
``lk_key``      in     512   masked key (lookup, insert); metadata word in bits 63..0
                             (metadata write); one cycle after the control
``lk_len``      in     7     key length (lookup, insert)
``lk_bucket``   in     8     bucket: hashed (lookup, insert) or from the payload
``lk_fp``       in     16    fingerprint (lookup, insert)
``up_valid``    in     1     command for this way
``up_op``       in     2     0 insert, 1 delete, 2 metadata write, 3 read entry
``up_slot``     in     1     target slot
``bist_start``  in     1     BIST start, one cycle
``mt_hit``      out    2     per slot: the lookup matched
``mt_busy``     out    1     the insert or delete was refused, or the command came during BIST
``mt_data``     out    32    read entry: the slot's metadata
``mt_ready``    out    1     level: the post-reset clear has finished
``bist_done``   out    1     level: the last run has finished
``bist_fail``   out    9     per macro: fail bit of the last run
``scan_en``     in     1     scan shift enable
``test_mode``   in     1     test mode
``scan_in``     in     6     scan chain inputs (``WAY_CHAINS``)
``scan_out``    out    6     scan chain outputs (``WAY_CHAINS``)
==============  =====  ====  ==============================================================

The control ports (``lk_wake`` aside) carry a beat in cycle ``c``, and ``lk_key`` carries its key
or metadata word one cycle later, in cycle ``c + 1``. The answer is on the ``mt_`` ports in cycle
``c + 9``. In every other cycle ``mt_hit``, ``mt_busy`` and ``mt_data`` are zero.
``lk_valid`` and ``up_valid`` are low from the cycle in which ``bist_start`` is high until the
way's ``bist_done`` is high again, and during the way's post-reset clear (a command that came
then would be answered with ``mt_busy``). A way's ``bist_done`` falls within two cycles after
``bist_start`` and stays low for the whole run, at least 5,000 cycles.
``lk_wake`` is high in the cycle before any cycle in which ``lk_valid``, ``up_valid`` or
``bist_start`` is high.
