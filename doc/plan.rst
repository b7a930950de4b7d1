Key-match subsystem plan
========================

The key-match subsystem takes one key per cycle from an ingress pipe of the switch, looks it up
in a set-associative table and returns a hit flag, a 12-bit entry index and the key's tag. The
clock is the pipe's 512-bit word rate, 1.5625 GHz (640 ps), on ASAP7. The top level
``keymatch`` holds the hasher, the broadcast, the combiner, the configuration controller and
the BIST collector. ``WAYS`` identical hardened partitions ``keymatch_way`` each hold one way of
the table in nine SRAM macros. What is seen at the ports and registers is specified in
``interface.rst``. This note gives the structure behind it, its sizes and its budgets.

Pipeline
--------

Edges count from the key-in register (edge 0) to the result-out register (edge 15), so the
latency is 15 cycles against the specification's limit of 16.

=====  ======  ==============================================================================
Edge   Level   Register
=====  ======  ==============================================================================
0      top     key-in: raw key, length, tag, valid, per-group length compares
1      top     masked key; CRC-32C partial sums of eight byte groups; command decode; BIST
               window
2      top     CRC-32C result: bucket and fingerprint; send decisions; ``lk_wake``
3      top     control broadcast bank at the spine midpoint
4      top     key broadcast bank at the spine midpoint
4      way     control input registers
5      way     key input register; fingerprint bank input registers, pending-entry reservation
               and busy decision
6      way     fingerprint bank read or write
7      way     prefilter per slot, merge into a pending entry; stage 0 segment bank inputs
8..11  way     segment bank reads of stages 0 to 3 (inputs loaded one edge earlier)
9..12  way     segment compares of stages 0 to 3; edge 12 drives ``mt_hit``
13     top     match return at the egress
14     top     combiner, register file and counters
15     top     result-out
=====  ======  ==============================================================================

The architecture's first pipeline had 14 edges, with the fingerprint bank's input registers at
the partition's ports. The pending-entry decision then sat between the ports and those registers,
about 11 to 14 gates after a 384 ps input delay, and failed by 235 ps in the first synthesis. Every
partition input now goes straight into a plain register, and the key follows its control by one
cycle, so the key needs no extra stage inside the eight partitions. The cost is one cycle of
latency and one 512-bit register bank at the top.

Two partition inputs feed more than a plain register. ``lk_key[63:0]`` also reaches the
fingerprint bank's write-data register through the write-data multiplexer (a direct metadata
write is written in its own slot, so its word cannot wait for the key register), and
``lk_wake``, ``lk_valid``, ``up_valid`` and ``bist_start`` reach the root clock gate's enable
register through one OR. Both are two gates deep and had 138 and 117 ps of slack in the first
timing synthesis of the registered inputs.

Every SRAM input pin is driven straight from a register, and the BIST multiplexer sits ahead of
that register, so BIST adds nothing to a functional path into a macro. Read data goes through
the compare logic to a register in the same cycle.

Bytes past a key's length are zeroed between the key-in register and the first CRC stage, so
the hash and every compare see the masked key. A lookup is masked by ``key_len``, an insert by
the length in its header, and other commands are not masked. The key-in register holds the raw
bytes and, for each group of eight bytes, whether the length ends above, inside or below it, so
the port paths carry only a few gates after their 290 ps input delay.

Way partition
-------------

Each way holds 256 buckets of two slots in nine macros, all addressed by the bucket itself, so
bucket ``b`` is word ``b`` of every macro.

=================  =====  =======================================================================
Macro              Count  Content
=================  =====  =======================================================================
fakeram_256x64     1      fingerprint bank: per slot valid, version, length and fingerprint
fakeram_256x128    8      segment banks: stage ``k``, slot ``s`` holds key bytes ``16k`` to
                          ``16k + 15`` of the slot's entry
=================  =====  =======================================================================

The fingerprint bank prefilters. Segment bank ``(k, s)`` is read only when slot ``s`` matched
on valid, fingerprint and length and the key is longer than ``16k`` bytes, so a lookup reads
at most nine macros a cycle. A slot hits when every segment within the key's length compares
equal.

Updates travel the pipeline in their own slot and write each bank at the stage where a lookup
would read it. A lookup ahead of an update reads only old contents and a lookup behind it only
new ones, so inserts, replacements and deletes are atomic for every lookup.

The fingerprint word holds both slots and the macros have no write mask, so an insert or a
delete reads the word (edge 6) and merges its slot into it (edge 7). The merged word goes into
one of two pending entries of the way. Every later reader of that bucket takes the pending word
in place of the macro's output, as long as the entry holds it. The same merge path loads the
bank's write-data register, so an entry can be written back from the second slot after its
last update onward, in any slot that does not use the way's fingerprint bank. The exact rule,
including refusal as BUSY when both entries hold other buckets, is given in ``interface.rst``.
It was model-checked before the update logic was written (``model_check.rst``).

The reservation and the busy decision are taken on the edge after the update enters the way
(edge 5), from
the entries and the updates still in flight. This keeps the refusal ahead of every segment
write, so a refused insert writes nothing (R2). A refused update uses its own slot to write
back the older entry (S1), because under full lookup load there is no other free slot.

Metadata writes need no read. A metadata write to a bucket that an entry holds replaces the
entry's word. Otherwise it is written straight into the bank in its own slot.

Two functional paths leave an SRAM and pass a BIST multiplexer ahead of a macro input
register: the prefilter into the stage 0 read enable, and the fingerprint merge into the
write-data register. In both the BIST term enters at the first gate, away from the late read
data.

Clocks, resets and modes
------------------------

There is one clock, ``clk``. ``rst_n`` passes a two-flop synchronizer in the top (asynchronous
assertion, synchronous release), and a register next to each way distributes it. Inside a way
the reset is synchronous. Only control state and valid bits are reset. After reset every way
clears its fingerprint bank in 256 cycles while ``key_ready`` stays low.

Each way's clock tree hangs below one root clock gate next to its ``clk`` pin. The gate's
enable register loads ``lk_wake`` (sent one cycle ahead of the beat), the arriving beat, every
stage valid, the pending entries, clear and BIST activity and the way's reset. An isolated beat
keeps the clock for its whole passage, and a way in reset always has a clock (R4). The enable
register sits on an ungated branch balanced with the port registers, so it meets the port skew
limit, and its path to the gate still has about half the period (R5). Stage registers have their
own gates on the stage valid. From release 1.2 each macro has a gate of its own in its wrapper,
behind the root gate, enabled by the registered bank enable that drives its ``ce_in`` and closed
while ``scan_en`` is high, so that a macro is clocked only on the edges where it reads or writes
and shifting cannot write the macros (S2). Release 1.1 clocked all nine macros through one gate
closed by ``scan_en`` alone, and its power breakdown (``runs/power_breakdown.rst``) found the
segment banks clocked without an access on 96 to 99% of the workload's edges, at the full clock
pin energy of each. The macro gates' test enable is tied low; ``test_mode`` opens every other
gate. Every macro enable comes straight from a register, so the latch of the gate holds it from
the low phase before the edge, and the enable path is timed into the gate like any path into a
macro.

=======  ==========  ==================================================================
Mode     Clock       Case analysis
=======  ==========  ==================================================================
func     640 ps      ``scan_en`` = 0, ``test_mode`` = 0, BIST engines idle
shift    10 ns       ``scan_en`` = 1, ``test_mode`` = 1
bist     640 ps      ``scan_en`` = 0, ``test_mode`` = 0, BIST engines own the macro inputs
=======  ==========  ==================================================================

Test
----

Each way has one BIST engine for its nine macros. It runs March C- (10 operations a word) with
a solid and a checkerboard background on all nine at once, then writes zero to every
fingerprint word. One background takes 2,560 cycles, so a run takes 2 x 2,560 + 256 = 5,376
cycles in the engine, plus the pipeline drain before it starts and the collection after it,
against the specification's limit of 10,000.

The collector at the top registers each way's ``bist_done`` once. A way has finished when its
level is high after having been low since the start was accepted, and a level that is already
low at the start, as after reset, counts as low. The edge on which the last way is seen finished
raises ``bist_done`` and clears the window flag at the ingress, so the window seen at the ports
and the one that squashes beats are the same. Every beat carries its window flag down the delay
line, and a register read from the window has STATUS bits 1 to 3 and the fail bits replaced by
the running state, because the run's end reaches the register file up to 14 edges before the
last such read is answered.

Scan flops are the kit's SDFH cells, which have only an inverted output, so chains invert.
Chains stay within one level. Each way has its own six chains, wired straight to top scan
ports, and the top has six of its own. No chain holds more than 800 flops.

Port budgets
------------

Every partition port is registered inside the partition, and on the top's side each is driven
or captured by a register of the top (the broadcast banks at the spine midpoint, the match return
registers at the egress). A path across the boundary is therefore one register-to-register
cycle of 640 ps, of which 620 ps remain after the setup uncertainty.

We give the top 60% of the period and the partition 40%:

=================================  ===============================
Item                               Budget
=================================  ===============================
Partition input delay              384 ps maximum, 0 ps minimum
Partition output delay             384 ps maximum, 0 ps minimum
Time left inside the partition     256 ps, 236 ps after uncertainty
Every port in shift mode           2,000 ps of 10 ns
=================================  ===============================

The top's share is the larger because its side holds the longest wires of either level, from the
broadcast banks at the spine midpoint to the pins of the outermost ways (up to about 400 um),
after the register's clock-to-output. Inside the partition an input passes a port buffer to its
register, and an output passes the register's clock-to-output, an inverter and a port buffer
(about 200 ps as placed at SS), so 236 ps holds both.

Delays count from the mean clock arrival at the partition's registers, so neither level's
insertion delay eats into the other's share. Minimum delays are 0, so hold at the ports is
checked against a boundary with no delay outside.

At the top, the key inputs have 290 ps and the results 255 ps of the period outside, as the
specification gives. Reset, test controls, ``key_ready`` and the BIST status take the same
budgets. ``rst_n`` is asserted asynchronously and is bounded only by one period to the
synchronizer.

SRAM paths
----------

A macro's read data is valid 218 ps after its clock on the typical-only view, which carries a
10% derate, so 240 ps. With 20 ps of uncertainty, the capturing register's setup (about 30 ps at
SS) and the 25 ps of slack that the specification keeps on every functional SRAM path, about
325 ps remain for the compare logic and its wires. The worst of these paths (a segment compare)
had 41 ps of slack after placement. The macro inputs come straight from registers, with 50 ps of
setup and 50 ps of hold at every corner, so their paths are short and need hold buffers rather
than speed.

Partition floorplan
-------------------

The partition is set by its macros. Eight 256x128 banks (16.72 x 84 um) form one row flush with
the partition's outer edge, in stage order from west to east. The two banks of a stage face each
other (slot 0 mirrored MY, slot 1 R0, since the pins are on a macro's west edge) across a logic
channel that holds the stage's bank input registers and compare logic. Neighbouring stages' banks
stand back to back. The fingerprint bank (16.72 x 42 um) sits below stage 0 in the band between
the macro row and the pin edge, which also holds the key pipeline. Pins are on the south edge
only, the pins of key segment ``k`` under stage ``k`` and the match outputs under stage 3.

The first synthesis gave 1,800 um2 of cells (flops counted at scan-flop size), 11,938 um2 of
macros and about 96 um2 of taps, so 62% utilization asks for a core of 22,400 um2.

* Height: the macro row (84 um), the fingerprint bank below it (42 um) and the halos (4 x 1 um)
  give 130.14 um (482 rows).
* Width: 8 x 16.72 um of banks and four channels. With the planned 13 um channels the core
  would be 185.76 um wide and only 57.7% full, because the cell area is about a third of the
  architecture's estimate. Channels of 10 um give a core of 173.77 x 130.14 um at 61.2%
  before placement and 61.7% after it.
* Die: the core plus a margin of 1.08 um on each side, 175.93 x 132.30 um.

The floorplan check allows 2 points either way around 62%, because row snapping moves the
figure by under 0.3 points and repair before the clock tree adds about one. After routing, with
the clock tree and hold buffers, the partition is 63.1% full.

A 10 um channel still holds about 280 vertical tracks on M3 for the 534 macro pins that face it,
which reach the channel on M4.

Top floorplan
-------------

The top places its eight partitions in two rows of four, flush with the north and south die
edges, and keeps its own logic in the spine between them. The outline follows from the
partition's abstract at every run.

* Partition origins sit on a 0.432 um grid, the least common multiple of the site width and the
  M3 and M5 track pitches, so upright and mirrored copies are on track.
* The partition is 175.93 um wide, so a column pitch of 187.056 um (433 grid steps) leaves
  channels of 11.12 um, within the 12 um limit. The die is 3 x 187.056 + 175.93 = 737.1 um wide.
* The spine must carry about 1,300 horizontal nets west of its midpoint on half the M4 and M6
  tracks. At 76 um it has 2,770 such tracks, so 47% are used. The die height is 2 x 132.30 +
  76 um rounded up to whole rows, 340.74 um, so the outline is 2.16 times as wide as it is tall.
* Ways 0 to 3 form the north row (R0) and ways 4 to 7 the south row (MX) from west to east,
  so every partition's pins face the spine.
* Rows exist only in the spine, 1 um clear of the partitions. Taps stand every 25 um.
* The key pins are on the west edge within the spine's height, the result pins on the east edge,
  and the clock, reset, test and scan pins on the south edge, ``clk`` at its middle. Each
  partition's scan pins leave through the south channel nearest to them.
* The ingress sits at the west end next to the key pins, the two broadcast banks at the spine
  midpoint (each register in a band centred between the partition pins it drives), and the
  result registers at the east end next to the result pins. The hasher is left to the placer,
  which puts it between the ingress and the broadcast.

The partitions have M1 and M2 rails with M5 and M6 straps, and their supply pins on M6. The
spine has M1 and M2 rails and M5 straps. Over each partition, M7 straps of 0.544 um at a 1.35 um
pitch join its M6 pins to M8 straps of 0.98 um at a 3 um pitch, and these join an M9 mesh of
2.0 um straps at a 10 um pitch that covers the die. Elsewhere the mesh has M8 straps of the same
size as its M9. Bumps of each rail stand 40 um apart, staggered by 20 um between the rails. The
3% static-drop limit is shared as 1% inside a partition and 2% at the top, because their drops
add. A partition fed only through M7 at 5.4 um read 3.7% at the top, and this grid reads 1.52%
on VDD and 1.69% on VSS.

Top clocking
------------

``clk`` enters at the middle of the south edge and runs up the channel between the centre
partitions to the spine. The top's tree is balanced to the partitions' clock insertion as their
timing views give it, so that the paths between the top's broadcast and return registers and the
partitions' port registers keep their 60/40 split. The register tree is built for 20 ps of
skew. In the top's sign-off run its registers see 480 ps of insertion at SS with 32 ps of skew,
and its port registers lie within 18 ps of their mean (the limit is 32 ps). The partitions'
clock pins are reached about 206 ps ahead of the top's mean, which their own trees make up.

Size
----

The first synthesis gave about 9,600 cells per partition and 12,600 at the top (the way
black-boxed), against the architecture's estimates of 28,000 and 32,000. As placed and routed, a
partition holds 13,872 cells and the top 31,436, so eight ways give about 142,000 cells in all,
well short of the 256,000 the requirements expect. The table's capacity and the throughput do
not depend on the cell count, and no logic is added to reach a size. Fewer ways would only move
the total further from 256,000, so ``WAYS`` stays at 8, the top of its range.

RTL freeze
----------

The RTL is frozen at commit f7f6e40. Both levels then had 100% line and branch coverage, the
partition passed its whole sign-off run and the top all of its function and logic checks. From
here on an RTL change needs a reason from a report, a review or a failing test. The outlines that
62% partition utilization gives are the partition's die of 175.93 x 132.30 um (23,276 um2) and
the top's die of 737.10 x 340.74 um (251,159 um2), derived above.

Release 1.1
-----------

Release 1.1 adds the register ``WAY_ENABLE`` (0x07) to release 1.0 (commit 6003ec3) as a
functional ECO of its routed top. Release 1.0's RTL, testbench, model and flow scripts stay as
they are, and ``make`` still rebuilds release 1.0's databases. The change is kept as patches in
``eco/`` (``rtl.patch``, ``model.patch`` and ``tb.patch``), which make applies to a copy of the
sources in ``build/eco/src``. The partitions are not touched.

The register has two 8-bit copies, one where the refusal is decided and one where the matches
are combined. Neither has a timing exception, and reset sets every bit below ``WAYS``.

* The decode copy sits in the second stage of the command decode (``keymatch_command``), between
  the decode registers (edge 1) and the stage registers (edge 2). It loads on the edge that moves
  the write out of the decode registers, so the next beat already sees the new value. It refuses
  an insert for a way out of service with BAD_WAY in place of the first stage's status. This
  keeps the order of the status codes, because BAD_WAY ranks above every check but BAD_OPCODE and
  an insert never has BAD_OPCODE. It also passes register commands at 0x07, which release 1.0's
  first stage refused as BAD_ADDRESS for that reason alone, and gates each way's update and wake
  with that way's own bit. The first stage's checks are release 1.0's, because they fill their
  cycle.
* The result-order copy sits in the register file (``keymatch_registers``) beside the combiner.
  It loads with the write's result (edge 14), masks the match vector ahead of the lowest-way
  priority in ``keymatch_combine``, and is the value that a register read returns.

The patched RTL is synthesized as release 1.0's top was, and ``make eco_route`` edits release
1.0's routed top into it with the scripts in ``flow/eco``:

* Both netlists are listed cell by cell. The planner compares each endpoint by the value of its
  signal over 131,072 random vectors of the registers and ports, or by its structure where a value
  is too rare to tell signals apart. Every endpoint of equal value and every reused released net
  is proved with the z3 prover.
* Only the changed cones are copied into the released netlist, reusing the proved-equal released
  nets, and released cells left without loads are removed. The plan has 96 changed endpoints and
  removes 194 released cells. Of the endpoints, 16 are the new registers
  (``u_command.way_enable[7:0]`` and ``u_registers.way_enable[7:0]``). The others are the decode's
  stage status and ``send_update`` registers, ``lk_wake`` in the broadcast, ``combined_hit``,
  ``combined_index`` and 8 bits of ``combined_data`` in the combiner, and the 32 bits of the HITS
  counter.
* The patch stage reads release 1.0's final database and parasitics, removes fill and decaps and
  applies the plan. Each new cell is placed at the mean place of the cells it connects to, and
  each new register is clocked from the ungated clock leaf of the nearest register. New cells are
  legalized with every released cell locked, and only they are sized and buffered, while released
  cells and untouched released nets are held as dont_touch.
* The nets whose pins changed lose their wires and are routed incrementally. Two rounds of repair
  on extracted parasitics follow, with a hold margin of 10 ps (the margin release 1.0 was routed
  with) and a setup margin of 10 ps. The top's own final stage then fills, checks and extracts the
  layout.

Every released cell keeps its place and size, and the frozen check reports 0 moved and 0 resized.

Each register group goes on the top chain nearest to it, just ahead of the nearest flop of that
chain and behind any buffer on that flop's scan input. The decode's second stage and the register
file both sit in the spine's west half. In release 1.4 the decode copy lies at x = 261 to 274 um
and the register file's copy at x = 330 to 339 um of the 737 um die; the decode copy is on top
chain 1 (``scan_in[49]``) and the register file's copy on top chain 4 (``scan_in[52]``). Each of
the two holds 753 flops and the other four 745, 745, 745 and 744, so the shift length is 753
cycles. No scan wire crosses the spine, and both chains, being of odd length, invert, as the
chain report says.

Spare cells
-----------

From release 1.3 on, both levels carry spare cells in their base layers, so that a change of
function found after the base layers are made can be wired in metal and vias alone. Release 1.2
had none, and any such change would have needed every layer again. The spares have no function
in the RTL until a change uses them. They are physical cells of the layout, as taps and fill are,
and they are counted in every cell, area and utilization figure.

A cluster holds the cells that the likely late changes need near where they are made: a gating or
polarity term on a control signal, a compare or parity term, one state bit, or a hold or drive fix
on a routed net.

=======================  =====  ====================================================
Cell                     Count  Use
=======================  =====  ====================================================
INVx1                    2      polarity, delay
BUFx2                    1      drive, delay
NAND2x1, NOR2x1          2, 2   gating terms of either polarity
AND2x2, OR2x2            1, 1   gating terms
AOI22x1, OAI22x1         1, 1   two-term selects and masks
XOR2x1, XNOR2x1          1, 1   compare and parity terms
SDFHx1                   2      state bits, in the scan chains and on the register tree
TIELOx1, TIEHIx1         1, 1   the gate inputs' tie, and a constant 1 for a change
=======================  =====  ====================================================

Every cell is of the standard threshold, the design's own. The cluster takes three rows and
3.0 um, 2.14 um2 in all. Its gate inputs and the flops' D pins are wired to the cluster's low
tie (``spare_<level>_<cluster>_tie_lo``), and the gate outputs are left open. A change cuts the
tie wire of the pin that it uses. The flops are ordinary chain members. SE is on ``scan_en``
from creation, SI comes from the stitching and CLK from the register tree (the way's root gate
in the partition, ``clk`` at the top), so a change that uses one neither rewires a chain nor
rebalances the tree. With D tied low they hold 0 in function. Instances are named
``spare_<level>_<cluster>_<cell>`` (for example ``spare_way_03_nand2_1``).

The clusters are made by the stage ``5_2_spares`` after global placement, when the units have
places, and before the stitching. Each is put on free sites within 12 um of its target and
fixed there, and the detailed placement moves the logic around it. Gates, ties and tie nets are
dont_touch. The flops are fixed but not dont_touch, because the stitching, the tree builder and
the way enable patch must connect their pins. After every later stage a check compares each
spare's master, place, orientation and tie wiring with the creation record and stops the flow on
a difference.

Places:

* Partition, 19 clusters: two in each segment channel at a quarter and three quarters of the
  macro height, kept 3 um off both macro pin edges, where the hold buffers of the macro inputs
  go; one at each of the fingerprint stage's update and write-back control, the reply unit, the
  BIST engine and the key pipe's stage gates, at the median place of their cells; six along the
  middle of the logic band below the macro row (y = 24.1 um) at a pitch of 29 um; and one in the
  rows under the fingerprint bank, beside the first key inputs. At a pitch of 35 um the input
  buffers on the pin edge came 29.1 um from a cluster, too close to the aim to keep.
* Top, 32 clusters: one at each of the command decoder, the register file, the combiner, the
  BIST collector and the hasher; and two staggered lines along the spine at a quarter and three
  quarters of its height with a pitch of 60 um, with the upper line closed at both ends.

A change's wire to a spare adds delay that no resizing can take back, so the figure that we keep
is the largest distance from a logic cell to the nearest cluster with a free cell of each kind,
measured on the final layout by ``make spare_distance_way`` and ``spare_distance_top``. We aim at
30 um in the partition and 40 um at the top.

The cost is small. The partition's 323 spare cells take 41 um2 (0.18% of its core) and the top's
544 take 69 um2. The gates draw leakage only. The 38 and 64 spare flops are clocked and add
their clock pin power.
