Power breakdown of releases 1.1 and 1.2
=======================================

Sign-off gives one power figure per level: at release 1.1, 80.95 mW for the partition
``keymatch_way`` and 692.2 mW for the patched top, both at the SS corner on the workload's load
window, and at release 1.2, which gates each macro's clock with its own enable, 47.22 mW and
420.3 mW. This note splits these figures, release 1.1's first and release 1.2's in its own
section. The partition is split into its macros' pins, leakage and allowance, its
clock tree, registers and other logic. The top is split into its eight partitions and its own
units. The duty of way 0's nine macros comes from a run of the RTL testbench in the same window.
``make power_breakdown`` regenerates every table below in ``build/power_breakdown/`` in about
40 s, on 4 threads. No layout stage runs.

Runs and method
---------------

Both runs are sign-off runs of release 1.1's layouts (commit 8eb4bd1). Their ``report.json``
names the DEF that they read:

==============================  ==========================================  ================================================================
Level                           Run folder                                  DEF sha256 (``inputs`` of ``report.json``)
==============================  ==========================================  ================================================================
Partition ``keymatch_way``      ``build/signoff/keymatch_way``              ``cdc80117eb59286caaad131d95f6ee3a0b8c7c5e9d5427c5431f694369134f0e``
Patched top                     ``build/signoff/keymatch-way_enable``       ``f14e57b5d53561f90aa189fa5f6d6e2402ae097e964996c927a89029ba13f6e3``
==============================  ==========================================  ================================================================

``scripts/power_breakdown.tcl`` repeats each run's power step in OpenROAD. It reads the files
named in the run's ``power/power.tcl``: the SS Liberty of the cells, the macro Liberty copies in
``power/``, ``layout/final.odb``, ``parasitics/SS.spef``, the port loads in ``power/ports.sdc``
and the activity in ``activity/activity.tcl``. The instance power it computes equals the run's
``power/instances.tsv`` exactly, for all 52,137 instances of the partition and all 227,016 of the
top. Cells take sign-off's own classes from the ``GROUP`` lines of ``power/clocks.log`` (clock
tree buffers and clock gates, registers, everything else).

The macro power is split by pin in five more sessions. Each reads copies of the macro Liberty in
which only one pin keeps its ``internal_power`` and every other pin's energies are zero. For each
of the nine macros the five pin figures add up to the instance's internal power (within 0.1%).
The read data outputs have no internal power in the Liberty, so their share is the switching of
their nets, and leakage is the Liberty's ``cell_leakage_power``.

What the figures rest on:

* The activity is that of the workload run ``test=workload,seed=1`` at 0.64 ns, counted from
  951.68 to 4151.68 ns (5,000 core clock cycles), the ``load_start_ns`` and ``load_end_ns`` that
  the testbench prints. It comes from sign-off's zero-delay simulation of the final netlists, so
  glitches are left out.
* The partition's activity is that of way 0 of the top testbench.
* The standard cells are at SS. The macros have a typical-only Liberty (``tt_1.0_25.0``), which
  sign-off uses at every corner. Its clock pin energy is 1.345 pJ per transition, with no
  condition on ``ce_in``, so a clock edge costs the same whether the macro is enabled or not.
* Sign-off adds a flat ``power.macro_mw`` to each macro instance (``signoff/keymatch_way.limits.toml``):
  4.0 mW for each ``fakeram_256x128`` and 2.5 mW for the ``fakeram_256x64``, 34.5 mW per
  partition. It does not depend on the activity.
* At the top, each ``keymatch_way`` instance reads the partition's abstract Liberty (``power/macro0.lib``
  of the top's run), which states no power, so ``instances.tsv`` gives each partition 0 W. The
  power step then counts each of the eight partitions with the 80.949 mW of the partition's own
  run, which is the top's ``macro_power_mw`` of 647.589 mW. Every partition therefore counts
  with way 0's activity.

Partition at the workload
-------------------------

=====================================================  =======  =========
Class                                                  mW       Share (%)
=====================================================  =======  =========
Fingerprint bank (1 x ``fakeram_256x64``)              6.871    8.5
Segment banks (8 x ``fakeram_256x128``)                66.652   82.3
Clock tree buffers and clock gates (253 cells)         1.690    2.1
Registers (3,500 cells)                                3.647    4.5
Combinational logic, repair buffers, tie cells         2.089    2.6
(10,119 cells)
**Total**                                              80.949   100.0
=====================================================  =======  =========

The macros by pin, summed over the instances of each kind, with the share of the partition's
total:

========================  ==================  =========  ==================  =========
Part                      Fingerprint bank    Share (%)  Segment banks       Share (%)
                          (mW)                           (mW)
========================  ==================  =========  ==================  =========
``clk`` internal          4.201               5.2        33.605              41.5
``ce_in`` internal        0.006               0.0        0.008               0.0
``we_in`` internal        0.001               0.0        0.002               0.0
``addr_in`` internal      0.000               0.0        0.000               0.0
``wd_in`` internal        0.000               0.0        0.000               0.0
``rd_out`` switching      0.034               0.0        0.006               0.0
Leakage                   0.129               0.2        1.031               1.3
``power.macro_mw``        2.500               3.1        32.000              39.5
**Subtotal**              6.871               8.5        66.652              82.3
========================  ==================  =========  ==================  =========

The classes add up to 80.949 mW, sign-off's ``power_mw`` of 80.949 mW, and the macro rows to its
``macro_power_mw`` of 73.523 mW. The check in ``scripts/power_breakdown.py`` fails above 0.1%.
The fingerprint bank comes to 6.871 mW and the eight segment banks to 66.652 mW (8.33 mW each).

The Liberty gives ``addr_in`` and ``wd_in`` 0.013 pJ per transition, in ``internal_power``
groups on the bus. OpenSTA counts none of it, and the variants that keep only these pins give
every macro 0 W of internal power. By the Liberty energy times the annotated transition density
they would add 2.509 mW per partition:

==================  ==========================  ==========================
Pin                 Fingerprint bank (mW)       Segment banks (mW)
==================  ==========================  ==========================
``addr_in``         0.065                       0.164
``wd_in``           0.017                       2.263
==================  ==========================  ==========================

The same product gives the counted pins (``clk``, ``ce_in``, ``we_in``) to the microwatt.

Patched top
-----------

=============================================================  =======  =========
Part                                                           mW       Share (%)
=============================================================  =======  =========
Partitions, 8 x 80.949 mW                                      647.589  93.6
Own clock tree buffers and clock gates                         5.413    0.8
Own registers                                                  11.844   1.7
Own combinational logic                                        27.386   4.0
**Total**                                                      692.232  100.0
=============================================================  =======  =========

The parts add up to sign-off's 692.232 mW. The top's own cells come to 44.643 mW. By unit:

===================  =========  ==============  =======  ==============  ==============
Unit                 Own cells  Cells assigned  mW       Share of own %  Share of top %
===================  =========  ==============  =======  ==============  ==============
Broadcast            1,076      10,057          19.441   43.5            2.8
Ingress              588        5,764           8.784    19.7            1.3
Clock tree           422        --              5.413    12.1            0.8
Command decode       1,105      2,167           3.978    8.9             0.6
Hasher               216        4,147           3.083    6.9             0.4
Delay line           682        1,413           2.120    4.7             0.3
Combiner             407        1,919           1.207    2.7             0.2
Register file        169        742             0.337    0.8             0.0
BIST collector       166        533             0.190    0.4             0.0
Ready return         8          22              0.018    0.0             0.0
Reset tree           8          13              0.013    0.0             0.0
Reset synchronizer   3          29              0.004    0.0             0.0
Unattributed         --         428             0.053    0.1             0.0
**Own cells**        4,850      27,234          44.643   100.0           6.4
===================  =========  ==============  =======  ==============  ==============

The units are the instances of ``rtl/keymatch.sv`` (``u_command`` is the command decode,
``u_registers`` the register file and result counters, ``u_ingress`` the key-in register,
``u_delay_line`` the shift register of beat fields), with the ``ready_return`` registers of the
top itself. The clock tree holds the cells that sign-off classes as clock (``clkbuf_*``,
``clk_partition_*``, ``clk_delay``, ``clk_late`` and the units' clock gates) and the eleven
``clkbuf_*`` cells of the BIST collector's fail-capture clock, which the workload never runs.

27,234 cells carry no unit name: 11,810 ``rebuffer*`` (20.301 mW), 5,761 synthesized ``_N_``
cells (2.234 mW), 5,604 ``hold*`` (2.174 mW), 3,048 ``remap*`` (1.968 mW), 542 ``input*``, 120
``output*``, 84 ``load_slew*`` and 265 ECO cells (``eco_cell_*``, ``eco_hold*``, 0.057 mW). A cell
is assigned to the one unit that its loads reach through other such cells (16,748 cells,
9.254 mW). Where the loads reach only partitions or ports, or more than one unit, it goes to the
one unit that drives it (10,058 cells, 18.078 mW), and otherwise it stays unattributed (428 cells,
0.053 mW). Most of the broadcast's share is of the second kind, 6,298 buffers (11.962 mW) on the
broadcast's wires to the eight ways' ports.

Macro duty
----------

The duty of way 0's macros was counted by ``tb/keymatch_macro_duty.sv``, bound into both macro
models, in the simulator's run of the RTL testbench with ``+test=workload +seed=1
+period_ns=0.64``. A first run prints the window, and a second counts inside it. ``ce_in`` and
``we_in`` are active high in the models. Each of the 5,000 edges of the core clock is a read
(``ce_in`` high, ``we_in`` low), a write (both high), an edge with the enable low, or no edge at
the macro (its clock gated). The last column prices the edges with the enable low at the
2.690 pJ per edge that the power step charges the clock pin (below):

==================================  ======  =====  ==========  ===========  ======================
Macro of way 0 (% of 5,000 edges)   Read    Write  Enable low  Not clocked  ``clk`` mW, enable low
==================================  ======  =====  ==========  ===========  ======================
Fingerprint bank                    77.36   3.12   19.50       0.02         0.820
Stage 0, bank 0                     3.38    0.86   95.74       0.02         4.024
Stage 0, bank 1                     3.42    0.66   95.90       0.02         4.031
Stage 1, bank 0                     2.26    0.64   97.08       0.02         4.080
Stage 1, bank 1                     2.54    0.54   96.90       0.02         4.073
Stage 2, bank 0                     1.62    0.44   97.92       0.02         4.116
Stage 2, bank 1                     1.64    0.46   97.88       0.02         4.114
Stage 3, bank 0                     1.20    0.28   98.50       0.02         4.140
Stage 3, bank 1                     0.94    0.28   98.76       0.02         4.151
**All nine**                                                                33.549
==================================  ======  =====  ==========  ===========  ======================

The power step sees the same macros through the annotated activity. Each macro's clock pin has
3.123 x 10^9 transitions per second, 4,997.0 rising edges in the window (99.94%), at 2.690 pJ
per edge (the Liberty's 1.345 pJ on each transition). That is 4.201 mW per macro whatever
``ce_in`` does:

==================  ==================  ==================  ======================================
Macro of way 0      ``ce_in`` high (%)  ``we_in`` high (%)  ``clk`` mW while ``ce_in`` is low
==================  ==================  ==================  ======================================
Fingerprint bank    80.39               3.17                0.824
Stage 0, bank 0     4.03                0.85                4.031
Stage 0, bank 1     4.47                0.86                4.013
Stage 1, bank 0     2.60                0.50                4.091
Stage 1, bank 1     2.72                0.50                4.086
Stage 2, bank 0     1.86                0.34                4.122
Stage 2, bank 1     1.87                0.30                4.122
Stage 3, bank 0     1.00                0.18                4.159
Stage 3, bank 1     1.12                0.18                4.154
**All nine**                                                33.602
==================  ==================  ==================  ======================================

Edges with the enable low thus cost 33.6 mW of the partition's 80.95 mW (41.5%), and
8 x 33.6 = 268.8 mW of the top's 692.2 mW. The two tables agree to a few tenths of a percent,
but not edge for edge. Sign-off runs the testbench in Verilator, whose ``$urandom`` stream differs
from the simulator's, so the same seed draws another mix. The simulator's run has 3,758 lookups
(72.9% hits), 1,807 inserts, 320 deletes and 315 metadata writes, and sign-off's has 3,737
(72.0%), 1,861, 312 and 290. The window and its 5,000 core clock edges are the same in both, but
the macros miss 3 of them in sign-off's activity and 1 in the simulator's run.

Most of the power does not depend on what the macros do. Their clock pins and the flat macro
allowance make up 72.3 of the partition's 80.9 mW (89%) and 578 of the top's 692 mW (84%).

Release 1.2
-----------

Release 1.2 gates each macro's clock with its own bank enable (``runs/release_1_2.rst``). We ran
``make power_breakdown`` again on its sign-off runs of ``make signoff`` at commit 5616e71's
layouts, with the same method and checks as above (every class within 0.1% of sign-off's figure,
every macro's pin classes equal to its instance power):

==============================  ==========================================  ================================================================
Level                           Run folder                                  DEF sha256 (``inputs`` of ``report.json``)
==============================  ==========================================  ================================================================
Partition ``keymatch_way``      ``build/signoff/keymatch_way``              ``e4b4c5e5fe5cecf0620bc862325eea2165caa70cc983077a452b27e6c52102ff``
Patched top                     ``build/signoff/keymatch-way_enable``       ``6100224d42476b8edc90d2643a626d12c59ed85c4222816708181ad783116bf9``
==============================  ==========================================  ================================================================

The partition at the workload, against release 1.1's figures above:

=====================================================  ===========  ===========
Class (mW)                                             Release 1.1  Release 1.2
=====================================================  ===========  ===========
Fingerprint bank ``clk`` internal                      4.201        3.379
Segment banks ``clk`` internal                         33.605       0.826
Macros' ``ce_in``, ``we_in``, ``rd_out``               0.057        0.058
Macros' leakage                                        1.160        1.160
``power.macro_mw``                                     34.500       34.500
Clock tree buffers and clock gates                     1.690        1.476
Registers                                              3.647        3.628
Combinational logic, repair buffers, tie cells         2.089        2.188
**Total**                                              **80.949**   **47.216**
=====================================================  ===========  ===========

The cell counts are 265 clock cells (253), 3,500 registers and 10,739 other cells (10,119). The
macros' clock pins fell from 37.8 mW to 4.2 mW, and the other classes moved by 0.2 mW together.
The clock tree draws less than before although it has eight more gates, a feed buffer and ten
delay buffers, because the branch buffers behind a closed macro gate stop with it. The estimate
of the release 1.2 plan was about 47.5 mW per partition.

The patched top:

=====================================================  ===========  ===========
Part (mW)                                              Release 1.1  Release 1.2
=====================================================  ===========  ===========
Partitions, 8 x the partition's figure                 647.589      377.730
Own clock tree buffers and clock gates                 5.413        4.369
Own registers                                          11.844       11.386
Own combinational logic                                27.386       26.840
**Total**                                              **692.232**  **420.324**
=====================================================  ===========  ===========

The top's own cells come to 42.594 mW (44.643 mW). Its tree was rebuilt with the new partition
views, and the broadcast (19.071 mW), the ingress (8.494 mW) and the command decode (3.722 mW)
still carry most of them. The plan's estimate was about 425 mW.

The RTL testbench's duty counts of way 0 in the same window, with release 1.2's RTL:

==================================  ======  =====  ==========  ===========
Macro of way 0 (% of 5,000 edges)   Read    Write  Enable low  Not clocked
==================================  ======  =====  ==========  ===========
Fingerprint bank                    77.36   3.12   0.00        19.52
Stage 0, bank 0                     3.38    0.86   0.00        95.76
Stage 0, bank 1                     3.42    0.66   0.00        95.92
Stage 1, bank 0                     2.26    0.64   0.00        97.10
Stage 1, bank 1                     2.54    0.54   0.00        96.92
Stage 2, bank 0                     1.62    0.44   0.00        97.94
Stage 2, bank 1                     1.64    0.46   0.00        97.90
Stage 3, bank 0                     1.20    0.28   0.00        98.52
Stage 3, bank 1                     0.94    0.28   0.00        98.78
==================================  ======  =====  ==========  ===========

No macro is clocked with its enable low, as expected, in way 0 and in the other seven ways of the
same run. The reads and writes are those of release 1.1 to the edge. In sign-off's annotated
activity each macro's clock pin toggles on as many edges as ``ce_in`` is high (80.40% against
80.39% at the fingerprint bank, 1.00% to 4.46% at the segment banks), at the same 2.690 pJ per
edge, which gives the 4.206 mW of the nine clock pins.

Not measured
------------

* No corner but SS, and no window but the load window. The idle window is left out of this
  breakdown; sign-off's own idle runs are in ``runs/release_1_2.rst``.
* The macros' real power. Their Liberty is typical-only and the 34.5 mW per partition of
  ``power.macro_mw`` is an allowance, not a measurement.
* The internal power of ``addr_in`` and ``wd_in``, which OpenSTA does not count (2.5 mW per
  partition by energy times density, above).
* Glitch power, because the activity comes from a zero-delay run.
* Ways 1 to 7. The partition's figure, and each of the eight partitions at the top, rest on way
  0's activity.
* The duty in sign-off's own stimulus. The counts come from the simulator's draw of the workload,
  which is not sign-off's (above).
* The unit of the 428 unattributed top cells, and whether the rule that assigns the other 26,806
  cells without a unit name matches the designers' view of each buffer.
