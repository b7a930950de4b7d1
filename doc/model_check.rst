Model check of the update protocol
==================================

The pending-entry protocol of ``keymatch_way`` and the command path between the top and the
ways were checked in Murphi before their RTL was written. There are two models, both run by
``make model`` outside CI: ``model/pipeline.m`` follows one way's fingerprint pipeline cycle
by cycle, and ``model/command.m`` follows the messages that cross the partition boundary.
The runs use the explicit-state checker Rumur (Debian package ``rumur``), whose C output is
compiled with ``-O2 -mcx16`` and run on 4 threads. A model that needs more than five minutes
fails the make target.

Pipeline model
--------------

The model holds one way at the smallest size at which updates collide: three buckets (the
third is needed to find both pending entries held by other buckets), two slots per bucket and
both pending entries. The bucket is a scalarset, so the checker folds states that differ only
by a renaming of buckets.

Every cycle takes one beat, chosen freely from idle, lookup, insert, delete and metadata
write. A read entry uses the way exactly as a lookup does, and a command for another way
exactly as an idle cycle, so neither is a separate choice. The registers follow the way's
micro-architecture edge by edge:

========  ===========================================================================
Edge      Registers in the model
========  ===========================================================================
t+4       input registers: the beat, the refusal and entry decision, and the
          fingerprint bank's ``ce``, ``we``, address and write data
t+5       fingerprint bank clocked (read or write), beat to the stage 5 register
t+6       merge and prefilter, from the pending entry of the bucket or the bank output
========  ===========================================================================

Each step reads the state as it was before the edge, as the RTL does. A pending entry holds
its bucket, word, a flag telling whether the merged word has arrived, and whether its last
update is two or more slots old. One more register says which held entry is older. The
model clears every field of an empty entry and every payload register whose valid is low.

Next to the hardware state the model keeps a specification table, updated in beat order as
each update merges (or, for a direct metadata write, as it writes the bank), and the pending
entries as the interface rule sees them, updated one slot at a time. It checks:

* every lookup, insert and delete sees exactly the table word of its bucket as of its slot,
  so no half-written entry, lost update or reordering can pass;
* a merge lands only in an entry that still holds its bucket, and never on the edge of that
  entry's write-back;
* the bank with the ready pending words equals the table after every edge;
* no two entries hold one bucket;
* an update is refused exactly when the interface rule refuses it, and the rule and the
  hardware hold the same buckets after every slot;
* a refused insert or delete is never followed by a refusal of the update in the next slot;
* a refusal only writes back an entry whose last update is two or more slots old, and a
  write-back never takes a word that does not exist yet;
* after three free slots in a row both entries are empty.

Command model
-------------

The model holds the top's command path and two ways, joined by in-order channels of depth
two in each direction, and up to three results in flight at the top. The top accepts
lookups, inserts and deletes (which need a pending entry), other updates for either way,
register accesses and BIST start, only while it sees every way's ``mt_ready`` high. A way is
clearing, ready, waiting for its stages to drain after a BIST start, or running BIST. Its
``mt_ready`` and ``bist_done`` reach the top as levels sampled after any delay.

A beat or a BIST start that reaches a way in a state that does not expect it is an error, as
is an answer that comes out of order or for no beat. The model also checks that beats are
accepted only after every way has cleared, that a BIST engine starts only with empty stages,
that no pending entry is left when it finishes, that every state can reach one where the
BIST window is closed and all results have been sent, and that no state is a deadlock.

Results
-------

Both models pass. The figures are from ``make model`` on this machine.

====================  ============  ============  ========  =========================
Model                 States        Rules fired   Time      Result
====================  ============  ============  ========  =========================
``command.m``         208,152       919,556       2 s       no error, no deadlock
``pipeline.m``        545,730       12,006,060    20 s      no error
====================  ============  ============  ========  =========================

Findings
--------

The pipeline model was first written with the micro-architecture's rules as they stood. It
failed three times, each time on a refusal that the interface rule does not give. All three
come from the cycle in which a write-back writes the bank: the entry is still held in the
registers, while the interface already counts it as empty.

* Free slots 2 and 3 after inserts to buckets 1 and 0: slot 3 picked the same older entry
  again, because its write-back was not yet finished, and the other entry stayed held. Two
  later inserts then met two held entries. We decided that a write-back never picks an
  entry whose write-back is already under way, so slot 3 writes the other one
  (``tests/cases/model_double_writeback.txt``).
* A delete to bucket 1 and an insert to bucket 0, one free slot, then an insert to
  bucket 2: the free slot wrote back the delete's entry, but the insert in the next slot
  still saw it held and was refused. We decided that an entry whose write-back writes the
  bank on the deciding edge counts as empty, and that a reservation on that edge takes it
  over for its own bucket. The same rule makes the retry after a refusal succeed
  (``tests/cases/model_update_after_writeback.txt``,
  ``tests/cases/model_retry_after_refusal.txt``).
* An insert and a metadata write to bucket 1, two free slots, then a metadata write to
  bucket 1 on the edge of the write-back: the old rule kept the entry held for the metadata
  write, so two inserts after it found no empty entry. We decided that such a metadata write
  goes straight to the bank, as the interface states for a bucket that no entry holds
  (``tests/cases/model_metadata_after_writeback.txt``).

With these rules the old exception, that an entry stays held when an update with its bucket
reserves it on the edge of its write-back, is no longer needed. A merge can never land on
that edge, because a write-back takes only an entry whose last update is two or more slots
old. The model asserts this.

The command model found two faults in the end of the BIST window:

* A second BIST start, with the top closing the window as soon as every way's ``bist_done``
  is high: the window closed at once on the level left by the first run, and a lookup
  behind the command reached a way that was still waiting for its stages to drain. We
  decided that the window closes only on a high level that follows a low one seen since the
  command (``tests/cases/model_bist_second_start.txt``).
* With that rule, the first BIST after reset never closed, because ``bist_done`` is already
  low after reset and the top waited for it to fall. The low level seen when the command is
  accepted now counts (``tests/cases/model_bist_first_after_reset.txt``).

We also decided that lookups and updates accepted in the BIST window are answered by the top
and never reach a way. If they did, a way under full load would never see its stages empty
and its engine would never start. A way therefore treats a beat during BIST as an error, and
``mt_busy`` only reports a refusal by the pending entries.

Two errors during development were faults of the models rather than of the protocol: a copy
of an undefined register field in the pipeline model, and a stage queue without a guard in
the command model. The command model also needed one assumption: a way's ``bist_done`` stays
low long enough for the top to register it, which holds because a run takes thousands of
cycles. Without that assumption the top could miss the low level.

What the models leave out
-------------------------

* Versions and fingerprints. A word holds only the two valid bits. With a version of two
  values the pipeline model had reached 18.6 million states, with 2 million still queued,
  when it was stopped at five minutes. Lost updates are therefore caught through the valid
  bits of the other slot and the bank and table comparison, not through the version count.
* The segment stages. With them and a two-value version the model had reached 76 million
  states, with 13 million still queued, when it was stopped at 15 minutes. Insert
  atomicity across the segment banks rests on the order of the stages, and the rule that a
  refused insert writes no segment rests on the refusal being known at edge t+4. The bench
  covers both.
* Several ways in the pipeline model. Other ways appear only as free slots, so the claim that
  updates spread over two ways are never refused follows from the rule and is measured by
  the bench.
* Reset in mid-traffic, the post-reset clear's length and the clock gate. The command model
  starts from reset and has no reset rule. The clear is one step.
* Register contents, counters, result fields and hit resolution between ways.
