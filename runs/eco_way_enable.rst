Way enable ECO on the released top
==================================

Release 1.1 adds ``WAY_ENABLE`` (0x07) to release 1.0's top (commit 6003ec3) as a functional
ECO. The partitions, their layouts and views stay release 1.0's. The RTL, bench and model changes
are patches in ``eco/``; ``flow/eco/`` plans the patch from the patched synthesis and edits release
1.0's routed database, and the top's own final stage fills, checks and extracts it. This record
keeps the rounds that decided the method, in the order they ran, on this machine with 8 threads.

Planning the patch
------------------

The planner lists both netlists cell by cell and looks for the registers, partition inputs and
ports whose input function changed, then copies only their new cones into the released netlist.

* **Structure alone.** A net was matched by its gates down to registers and ports, with buffers,
  inverter pairs, sizes and flavours set aside. It found 1,093 changed endpoints and 4,832 cells to
  copy. Synthesis had restructured logic far from the change (the BIST result decode of the
  combiner came out as AO32 where release 1.0 had AO21), so structure told nothing. Dropped.
* **Value over random vectors.** Each net was signed by its value over random vectors of the
  registers and ports, from the cells' Liberty functions, and by structure where the value was
  too rarely 1 or 0. With 32,768 vectors the register reads of 29 result data bits counted as
  rare and were copied for nothing. With 131,072 vectors and a new register in the cone counted as
  a change, the plan came to 80 endpoints and 173 cells.
* **Proof.** That patch routed, and its final netlist failed the equivalence proof against the
  patched RTL. A prover run per register found 42 registers whose copied cone differed from the
  patched synthesis: the HITS counter's bits 7 to 31, both register copies and one result data
  bit. The planner had reused released nets of equal value that differ only in rare cases (a
  counter bit with a carry from a changed hit, a register's hold path whose write is rare). The
  planner now proves every reused net and every endpoint of equal value with the prover, tries
  up to six candidates of equal value, and copies the cell where none is proved. The final
  netlist then proved equal to the patched RTL.

The last plan changes 96 endpoints: 16 new registers, the second decode stage's status and
``send_update`` registers, the broadcast's ``lk_wake``, the combiner's hit, index and eight data
bits, and the 32 bits of HITS. 13,348 endpoints of equal value were proved unchanged, and 91
released nets of equal value were refused by the prover. It copies 270 gates and removes 194
released cells left without loads.

Placing and routing the patch
-----------------------------

Flow slack at SS setup and FF hold, from the patch stage's corner reports
(``build/keymatch_eco/reports/eco_*.corners.txt``):

==========================================================  ===============  ==============
Round                                                       SS setup (ps)    FF hold (ps)
==========================================================  ===============  ==============
release 1.0's routed top, its own parasitics                +30.4            +10.0
first plan, cells at synthesized sizes, routed              -1,102           +9.9
repair free on every cell                                   -136             +10.1
released cells held, new ones sized before routing          -158             +10.0
both refusal checks moved to the second decode stage        +4.6 (routed)    +1.7 (routed)
the same after two repair rounds on extracted parasitics    +12.4            +10.2
bench fix (wake gated by the way's bit), proved plan        +10.1            +10.0
hold guard on key_data[226] (below)                         +10.1            +10.0
==========================================================  ===============  ==============

* The synthesized cells are weak and stood where their neighbours' places averaged out, so the
  first routed patch missed by 1.1 ns on the decode path into ``decode_status``, through an AO32
  driving 18 fF.
* Repair left free resized 1,801 released cells, 1,362 of them down, which no ECO may do. The
  patch stage now holds every released cell, and every released net whose pins did not change,
  with dont_touch while it repairs, and locks released cells while new ones are legalized. The
  frozen check since counts no released cell moved or resized.
* The first stage of the command decode fills its cycle: its copy of the refusal logic missed
  by 158 ps even when sized. Both checks that the register adds (an insert to a way out of
  service, a register command at 0x07) moved to the second stage, from the decode registers,
  where the first stage's status is replaced. The first stage is release 1.0's again, so
  ``decode_status`` is no longer an endpoint.
* New cells start at the mean place of the cells that share their nets, then ten passes move each
  to the mean of all its neighbours, new ones included, which spreads a chain of new gates along
  its path.

The bench then found that an insert refused for a way out of service still woke that way, whose
fingerprint bank was addressed with the refused bucket (7 of 12 runs failed the activity checks).
Each way's update and wake are now gated by that way's own bit, which also keeps the select on
the way field off the wake path.

Hold guard
----------

Flat timing of the patched top (both levels' netlists and sign-off parasitics) at commit fb8759b
gave, against release 1.0's flat figures:

==========================  ================  ================
Flat, FF hold               Release 1.0       Patched top
==========================  ================  ================
func                        +4.7 ps           +5.1 ps
bist                        +4.7 ps           +4.3 ps
==========================  ================  ================

The bist path was ``key_data[226]`` to its key-in register, which the patch does not touch. Its
launch is referred to a partition register's clock, and that came 0.45 ps earlier with the
clock port's wires rerouted by their neighbours, while the capture clock came 0.08 ps later
(release 1.0 +4.79 ps, patched +4.27 ps). The flow's own timing has the path at its 10 ps margin,
so its repair could not see it. ``ECO_HOLD_GUARD`` in ``eco/eco.mk`` names the register, and the
patch stage puts one delay buffer ahead of it; the path has 94 ps of setup slack at SS. With it,
bist hold at FF is +4.9 ps flat, and no other endpoint fell below release 1.0's +4.7 ps.

Result
------

Sign-off of the patched top (``signoff/keymatch-way_enable.toml``), the whole run with the hold
guard at commit de48bee (SIGNOFF PASS, 30 checks), and flat timing on its parasitics, against
release 1.0's top as signed off at 6003ec3:

=========================  ======================  ======================
Figure                     Release 1.0 top         Patched top
=========================  ======================  ======================
Instances (flow)           36,483                  36,641
Cells added / removed      --                      353 / 194
Cells moved / resized      --                      0 / 0
Nets rerouted              --                      944
Setup slack, SS            +25.4 ps                +24.2 ps
Hold slack, FF             +4.7 ps                 +5.1 ps
Flat func setup / hold     +21.2 / +4.7 ps         +21.7 / +5.1 ps
Flat bist setup / hold     +21.4 / +4.7 ps         +21.8 / +4.9 ps
Flat shift hold            +13.4 ps                +13.5 ps
Static IR drop, worst      1.69%                   1.69%
Power                      692.1 mW                692.2 mW
=========================  ======================  ======================

The 353 added cells are the 16 registers, 264 gates of the new cones, 22 hold buffers, the hold
guard and 50 buffers and resized copies from the patch's own repair. Of the 944 rerouted nets,
615 lost their wires to the patch's edits before routing, the repairs and the guard made a few
more, and the rest (over 300) are neighbours and clock wires that the router moved (finding E3). Hold at FF stayed at or above release 1.0's
+4.7 ps, per level and flat.

Chains: the decode copy went onto top chain 2 (``scan_in[50]``) and the register file's copy onto
chain 4 (``scan_in[52]``), the chains nearest each group, which now hold 742 flops. The plan
expected them at the spine's west and east ends, but the decode's second stage and the register
file sit at x 253 to 338 um of the 737 um die.

Not done here: the release run of the whole configuration is recorded in
``runs/release_1_1.rst``.
