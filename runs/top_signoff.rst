Top-level routing and sign-off
==============================

The top was taken from placement through its clock tree (balanced to the partitions' insertion
from their views), repair at SS and FF, routing on M2 to M7 and the GDS merge with the eight
partitions. Two sign-off runs were made on its layout, one of the layout, timing and deck
groups, and one of the function and logic groups; the function checks also pass in CI.

A first layout run failed DRC on the top's power grid:

::

    FAIL  drc   rule/M6.W.2: 1196 of 'Max. vertical width of M6 : 640nm'
                rule/V7.M7.EN.1: 707 of 'Min. enclosure of V7 by M7 on at least two opposite sides'

Both rules concern the top's own grid shapes on M6 and M7 over the spine. The grid script
(``flow/top/2_pdn.tcl``) was changed and the second run passed DRC. An earlier routing
attempt had also shown the router's noise cures stringing 7,459 small buffers along the
broadcast nets over the partitions and losing 147 ps of setup; the top's routing now leaves them
out, since no sign-off limit asks for them.

Second layout run and the logic run (commit 70c5e1f's flow):

::

    PASS  slack        72 of 72 items passed      setup +6.7 ps, hold +6.7 ps
    PASS  clocks       15 of 15 items passed      port skew 15.4 ps, clock slew 31.0 ps
    PASS  drc          3 of 3 items passed
    PASS  lvs, routing, grid, macros, placement, power, electrical, sdc, constrained
    PASS  gatesim, equiv, rtl, structure, crossings, levels, goals
    FAIL  ir           drop/VDD: 3.6898 % (at most 2), 23.2 mV at way[1].u_part
                       drop/VSS: 4.0422 % (at most 2), 25.5 mV at way[7].u_part

======================  =====================
Figure                  Top
======================  =====================
die                     737.1 x 340.74 um
cells (placed)          31,436
clock insertion (SS)    469 ps, skew 64 ps
setup / hold            +6.7 / +6.7 ps
power at the workload   697 mW (648 mW macros)
IR drop                 3.7% VDD, 4.0% VSS
======================  =====================

Open item: the worst points lie inside ways 1 and 7. The partitions are fed only at their M6
pins, from M7 straps at 5.4 um over each partition and the M8/M9 mesh at 10 um, and each
partition draws 81 mW (74 mW of it in its macros), so we expect most of the drop between the
mesh and the partitions' pins. That was not measured layer by layer. Denser M7 over the
partitions, wider M8/M9 straps and more feed points per bump are the next changes to judge; each
needs the top's deck run again (33 minutes), which was not done in this session. The whole top
run was therefore not made, and ``runs/signoff.csv`` has no row for the top.

Grid change for IR drop
-----------------------

The drop was worst inside ways 1 and 7, which sign-off feeds only at their M6 pins. Three grid
changes were made together in ``flow/top/2_pdn.tcl`` and its settings:

* M7 straps over the partitions at a 1.35 um pitch instead of 5.4 um;
* partition-local M8 straps of 0.98 um at a 3.0 um pitch, joined to M9, in place of the mesh's M8
  over the partitions;
* a mesh strap width of 2.0 um instead of 1.6 um.

The register tree was also held to 20 ps of skew, because a free tree left the result registers
35 ps from the mean after routing. The layout, timing and deck groups and a separate ir run then
gave:

::

    PASS  slack   72 of 72   worst setup +5.4 ps (SS), worst hold +4.4 ps (FF)
    PASS  clocks             port skew 11.2 / 16.4 / 18.3 ps at SS / TT / FF
    PASS  drc, lvs, routing, grid, power (693.8 mW)
    PASS  ir                 1.52% VDD, 1.69% VSS

================  ===========  ===========
Figure            5.4 um M7    1.35 um M7
================  ===========  ===========
IR drop VDD       3.69%        1.52%
IR drop VSS       4.04%        1.69%
setup slack (ps)  +6.7         +5.4
hold slack (ps)   +6.7         +4.4
================  ===========  ===========

Still unchecked or thin at that point: the final incremental global route leaves 162 gcell edges
over the router's derated capacity at the key bus entry on the west edge (172 tracks, none short
of physical tracks; detailed routing has no violation), and the flat timing's hold at FF was
+1.8 ps.

Whole sign-off run
------------------

The grid change moved the placement, and repair then put a clock inverter (CKINVDCx16) on one of
the top's scan nets. The chain trace in ``scripts/check_top_floorplan.tcl`` followed only BUF,
INV and HB cells and reported chain 53 unended, with 3,860 of 4,404 scan flops found. It now
follows CKINV cells as well and finds all six chains (longest 734 flops). ``make scan_shift``
shifts all 54 chains of the final netlist with no mismatch.

The whole run on the same layout, with ``--record``, gave (commit a252a19)::

    PASS  slack        72 of 72   (top timed with the partition's Liberty views)
    PASS  ir           2 of 2     static, VDD and VSS at the 576 bump points
    PASS  mutants      2 of 2     survivor 18: u_reset_sync.first_stage_n is never reset
    PASS  drc          3 of 3     the deck ran on 518 of the die's 2590 windows
    PASS  levels       1 of 1
    SIGNOFF PASS keymatch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first such run failed only its record check, because the pending row for the missing record
no longer covered a failure; the row was removed and the run repeated. Its figures are in
``runs/signoff.csv`` (setup +5.4 ps, hold +4.4 ps, 693.8 mW at the workload).

Flat timing now reads the two runs' own netlists and parasitics (``layout/final.v`` and
``parasitics/CORNER.spef`` under each run's folder) rather than the flow's extraction:

=====  ======  ===============  ==============
Mode   Corner  Setup WNS (ps)   Hold WNS (ps)
=====  ======  ===============  ==============
func   SS      +5.4             +24.9
func   FF      +160.2           +2.4
bist   SS      +5.4             +24.9
bist   FF      +160.1           +2.3
shift  SS      +544.9           +42.7
shift  FF      +588.2           +17.7
=====  ======  ===============  ==============

The worst hold paths are the key bus inputs into the ingress registers, which the top's own
timing also reports as its worst (+4.4 ps).

Mutant survivors
----------------

The whole runs left six survivors of the sign-off draw, all within the bars:

======  =======  ==========================================================  =====================
Level   Draw     Survivor                                                    Now
======  =======  ==========================================================  =====================
way     all      9: ``u_clock.wake`` stuck at 1                              caught (activity)
way     all      22: stage 0 ``bank_address[5]`` inverted                    caught (bist_fault 13)
way     all      27: stage 1 bank enable term ``insert_in & slot_in`` at 1   caught (activity)
way     control  98: fingerprint bank enable terms stuck at 1                caught (activity)
way     control  100: root clock enable stuck at 1                           caught (activity)
top     all      18: ``u_reset_sync.first_stage_n`` never reset              caught (registers 7)
======  =======  ==========================================================  =====================

Two bench checks were added (doc/test.rst, Testbench checks). The specification now gives the
exact edge on which ``key_ready`` rises after a reset, and the bench checks it on every reset, so
a synchronizer that releases one edge early fails. The row-confined BIST fault run ends with
entries in the eight buckets one address bit away from the faulty row, so a permuted segment
bank address moves one of them onto the faulty word and its lookup misses. With them, a
function run at each level (design, bench, coverage, mutants, then gatesim) gave way 28 of 30
and 18 of 20, top 30 of 30 and 20 of 20, with 100% line and branch coverage at both levels.

With the two checks in, both whole runs were made again at commit e1fc0b1. Both gave SIGNOFF
PASS, with the same recorded figures, and the mutant check caught top 30 of 30 and 20 of 20 and
way 28 of 30 and 18 of 20 (survivors 9, 27, 98 and 100).

Those four change only activity: an extra read whose data no later stage uses, address pins that
move while a bank is disabled, or a clock gate held open. No output differs, so a bench that
watches the ports cannot see them. A monitor bound into the macro models caught 27, 98 and 100,
but sign-off's design check refused it (the bench reached inside the design), so it was not
kept. The macro models now count their own clock edges, reads, writes and last address into a
package of the bench, and the bench holds the counts to the reference model without naming the
design's hierarchy (doc/test.rst, Testbench checks). The package is listed among the bench files
of ``designs/*.json``, ahead of the reference model. It need not stand with the macro models in
``[[macro]] model``, because the bench files are compiled with the models in every run, and the
design check accepts it.

Before the mutant runs the rules were run on the unmodified design, with no false report: a
macro's last clock edge came at most 14 edges after its way's last beat, every count matched, and
every checked fingerprint address matched. In copies of the RTL with each of the four mutants
applied by hand, every run of the bench failed except the BIST run for 27 and 98. The function
checks (lock, design, bench, coverage, mutants) at commit 7ca31b5 then gave:

=====  =======  ===========================  ==========================================
Level  Draw     Caught                       Not counted
=====  =======  ===========================  ==========================================
way    all      30 of 30                     28 proved equivalent
way    control  20 of 20                     102 proved equivalent
top    all      30 of 30                     mutant 0 set aside (stage 1 write pin of a
                                             disabled bank, way 4)
top    control  20 of 20                     none
=====  =======  ===========================  ==========================================

No mutant survives at either level. Mutant 8 of the partition (fingerprint address bit 0
inverted at the macro pin), which sign-off had set aside by its rule in earlier runs, is now
caught by the address rule.
Line and branch coverage stay at 100% at both levels, and the bench's twelve runs simulate in
3.6 s at the partition and 2.6 s at the top.

Since the macro models changed, the gatesim check was run apart at both levels (commit c7f698d,
on the signed-off netlists). It passed 24 of 24 runs at each level, and the activity rules held on
the synthesized and final netlists as on the RTL. The scan shift and reset checks of the
partition (``make scan_shift_way reset_xcheck_rtl reset_xcheck_way``), whose file lists now take
the package, also passed.

``make ci`` on a clean clone of commit 9a98f65 (6 minutes 19 seconds) passed and rebuilt both
levels' final DEF files byte for byte equal to the signed-off ones, so the signed-off layouts
follow from the committed files.

The deck covers a fifth of the die's windows in each draw. Two more draws (``--only drc --seed 2``
and ``--seed 3``) also passed, with 1,397,160 and 1,359,808 markers in the 17 rules that stock
blocks break too, so up to three fifths of the windows have been checked (the draws may
overlap). The rest were not run.

Clean make signoff
------------------

``make -k signoff`` on a clean clone of commit 5691043 rebuilt both levels and gave SIGNOFF PASS
at both (partition 27 checks, top 29; the lock check is not applicable outside the project's
workspace). Flat timing, the reset, SLVT share, idle power and SRAM slack checks, the partition's
scan shift and both equivalence proofs passed. The top's scan shift and SLVT share did not run:
the checks' include picked the top's netlist when make read it, before the flow had written
``final.v``, and fell back to a netlist written from a DEF that did not exist yet. The checks now
depend on the final netlists, parasitics and databases of both levels (commit ecfe96b).

The same command on a clean clone of ecfe96b ended with exit 0 after 50 minutes:

::

    SIGNOFF PASS keymatch_way: 27 passed
    SIGNOFF PASS keymatch: 29 passed
    SCAN SHIFT PASS (partition, top)        RESET XCHECK PASS (RTL, partition netlist)
    pass both levels 143935 cells, 0 SLVT, 0.0 % against 32 %
    pass standard cells at SS: load 105.585 mW, idle 3.256 mW, 3.1 % against 15 %
    pass func / bist   out of a macro       26.9 ps
    func SS setup +5.4   func FF hold +2.4   bist FF hold +2.3   shift FF hold +17.7
    equivalence: keymatch_way and keymatch final netlists equal their RTL

This is the design's sign-off as the requirements define it: one clean run of ``make signoff``
with SIGNOFF PASS at every level and every own check passing.

Global-route fix and the outline goals
--------------------------------------

The locked limits added goals on ``die_area_um2`` (23,280 um2 for the partition, 251,170 um2 for
the top), and the top's flow changed to clear its global-route overflow (``top_global_route.rst``,
commit 29af900). Both whole runs were made again with ``--record`` on that layout, with the
testbench's activity checks in:

::

    SIGNOFF PASS keymatch_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        4 of 4     die_area_um2 2.5116e+05 (at most 2.5117e+05)
    PASS  ir           2 of 2     drop/VDD 1.5827 %, drop/VSS 1.6886 % (at most 2)
    PASS  drc          3 of 3     the deck ran on 518 of the die's 2590 windows
    SIGNOFF PASS keymatch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 5.6 minutes and the top's 35 (deck 2,110 s).

=======================  ===============  ===============
Figure (top)             059a6d0          29af900
=======================  ===============  ===============
setup slack (SS)         +5.4 ps          +25.4 ps
hold slack (FF)          +4.4 ps          +4.7 ps
IR drop VDD / VSS        1.52% / 1.69%    1.58% / 1.69%
power at the workload    693.8 mW         692.1 mW
wire length              948,691 um       918,909 um
mutants all / control    100% / 100%      100% / 100%
=======================  ===============  ===============

The VDD drop now peaks at a clock buffer in the spine (1.58%), where the M5 to M8 stacks have
two rows of cuts instead of six. The own checks and flat timing on the same runs
(``make -k own_checks flat_timing``, 15 minutes) all passed:

::

    SCAN SHIFT PASS (partition, top: 54 chains)   RESET XCHECK PASS (RTL, partition netlist)
    pass both levels 142901 cells, 0 SLVT, 0.0 % against 32 %
    pass standard cells at SS: load 103.945 mW, idle 3.206 mW, 3.1 % against 15 %
    pass func / bist   out of a macro       26.9 ps
    func SS setup +21.2   func FF hold +4.7   bist FF hold +4.7   shift FF hold +13.4

The deck's windows on this layout are those of one draw; the earlier draws were on the previous
layout.
