Power breakdown of releases 1.1 and 1.2
=======================================

Sign-off gives one power figure per level, at the SS corner on the workload's load window.
Release 1.1 (commit 8eb4bd1) clocked all nine macros of a way through one gate, and it signed off
at 80.95 mW for the partition ``keymatch_way`` and 692.2 mW for the patched top. Release 1.2
(RTL commit 2f302a0) gates each macro's clock with its own registered bank enable (``u_gate`` in
``rtl/keymatch_sram_256x64.sv`` and ``rtl/keymatch_sram_256x128.sv``), and it signs off at
47.22 mW and 420.3 mW, inside its goals of 50.0 mW and 445 mW.

This note splits both releases' figures. The partition is split into its macros' pins, leakage
and allowance, its clock tree, registers and other logic. The top is split into its eight
partitions and its own units. The duty of way 0's nine macros comes from a run of the RTL
testbench in the same window. ``make power_breakdown`` regenerates release 1.2's tables in
``build/power_breakdown/`` in about 40 s, on 4 threads. No layout stage runs.

Runs and method
---------------

Release 1.1's figures are those recorded before, from the sign-off runs of commit 8eb4bd1's
layouts. We did not regenerate them. Those runs are now kept under ``r11_`` names, and their
breakdown output in ``build/power_breakdown_r11/power_breakdown.txt``. Release 1.2's runs are
sign-off runs of the rebuilt partition and patched top, recorded with ``--record``. Each
``report.json`` names the DEF that the run read:

=======  ==========================  ==============================================  ================================================================
Release  Level                       Run folder                                      DEF sha256 (``inputs`` of ``report.json``)
=======  ==========================  ==============================================  ================================================================
1.1      Partition ``keymatch_way``  ``build/signoff/r11_keymatch_way``              ``cdc80117eb59286caaad131d95f6ee3a0b8c7c5e9d5427c5431f694369134f0e``
1.1      Patched top                 ``build/signoff/r11_keymatch-way_enable``       ``f14e57b5d53561f90aa189fa5f6d6e2402ae097e964996c927a89029ba13f6e3``
1.2      Partition ``keymatch_way``  ``build/signoff/keymatch_way``                  ``e4b4c5e5fe5cecf0620bc862325eea2165caa70cc983077a452b27e6c52102ff``
1.2      Patched top                 ``build/signoff/keymatch-way_enable``           ``6100224d42476b8edc90d2643a626d12c59ed85c4222816708181ad783116bf9``
=======  ==========================  ==============================================  ================================================================

The DEF of the patched top is ``build/keymatch_eco/final.def``. Both release 1.2 runs passed::

   SIGNOFF PASS keymatch_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS keymatch-way_enable: 30 passed; not applicable: antenna, rebuilt, faults, record
           note: each keymatch_way counts with the 47.22 mW of its own run

The partition's run comes from ``make signoff SIGNOFF_FLAGS=--record``. That make was stopped
during the patched top's run, so the patched top's folder holds a later run of ``signoff run
signoff/keymatch-way_enable.toml --record``.

``scripts/power_breakdown.tcl`` repeats each run's power step in OpenROAD. It reads the files
named in the run's ``power/power.tcl``: the SS Liberty of the cells, the macro Liberty copies in
``power/``, ``layout/final.odb``, ``parasitics/SS.spef``, the port loads in ``power/ports.sdc``
and the activity in ``activity/activity.tcl``. The instance power it computes equals the run's
``power/instances.tsv`` exactly, for every instance of each run:

=================  ===========  ===========
Level              Release 1.1  Release 1.2
=================  ===========  ===========
Partition          52,137       53,185
Patched top        227,016      231,373
=================  ===========  ===========

Cells take sign-off's own classes from the ``GROUP`` lines of ``power/clocks.log`` (clock tree
buffers and clock gates, registers, everything else).

The macro power is split by pin in five more sessions. Each reads copies of the macro Liberty in
which only one pin keeps its ``internal_power`` and every other pin's energies are zero. For each
of the nine macros the five pin figures add up to the instance's internal power (within 0.1%),
in both releases. The read data outputs have no internal power in the Liberty, so their share is
the switching of their nets, and leakage is the Liberty's ``cell_leakage_power``.

What the figures rest on:

* The activity is that of the workload run ``test=workload,seed=1`` at 0.64 ns, counted from
  951.68 to 4151.68 ns (5,000 core clock cycles), the ``load_start_ns`` and ``load_end_ns`` that
  the testbench prints. It comes from sign-off's zero-delay simulation of the final netlists, so
  glitches are left out. Sign-off's stimulus is the same in both releases (3,737 lookups, 1,861
  inserts, 312 deletes and 290 metadata writes in each run's ``activity/run.log``).
* The partition's activity is that of way 0 of the top testbench.
* The standard cells are at SS. The macros have a typical-only Liberty (``tt_1.0_25.0``), which
  sign-off uses at every corner, and both releases' runs read the same two macro Liberty files.
  Its clock pin energy is 1.345 pJ per transition, with no condition on ``ce_in``, so a clock
  edge costs the same whether the macro is enabled or not. Release 1.2 changes how many edges
  reach the pin, not what each costs.
* Sign-off adds a flat ``power.macro_mw`` to each macro instance (``signoff/keymatch_way.limits.toml``):
  4.0 mW for each ``fakeram_256x128`` and 2.5 mW for the ``fakeram_256x64``, 34.5 mW per
  partition. It does not depend on the activity.
* At the top, each ``keymatch_way`` instance reads the partition's abstract Liberty (``power/macro0.lib``
  of the top's run), which states no power, so ``instances.tsv`` gives each partition 0 W. The
  power step then counts each of the eight partitions with the power of the partition's own
  run, which is the top's ``macro_power_mw``: 8 x 80.949 = 647.589 mW at release 1.1 and
  8 x 47.216 = 377.730 mW at release 1.2. Every partition therefore counts with way 0's activity.

Partition at the workload
-------------------------

==============================================  ======  ======  =======  =========  =======  =========
Class                                           Cells   Cells   1.1      Share (%)  1.2      Share (%)
                                                1.1     1.2     (mW)                (mW)
==============================================  ======  ======  =======  =========  =======  =========
Fingerprint bank (``fakeram_256x64``)           1       1       6.871    8.5        6.051    12.8
Segment banks (``fakeram_256x128``)             8       8       66.652   82.3       33.873   71.7
Clock tree buffers and clock gates              253     265     1.690    2.1        1.476    3.1
Registers                                       3,500   3,500   3.647    4.5        3.628    7.7
Combinational logic, repair buffers, tie cells  10,119  10,739  2.089    2.6        2.188    4.6
**Total**                                                       80.949   100.0      47.216   100.0
==============================================  ======  ======  =======  =========  =======  =========

The macros by pin, summed over the instances of each kind, with the share of the partition's
total:

========================  ===========  =====  ===========  =====  ===========  =====  ===========  =====
Part                      Fingerprint  Share  Fingerprint  Share  Segment      Share  Segment      Share
                          bank, 1.1    (%)    bank, 1.2    (%)    banks, 1.1   (%)    banks, 1.2   (%)
                          (mW)                (mW)                (mW)                (mW)
========================  ===========  =====  ===========  =====  ===========  =====  ===========  =====
``clk`` internal          4.201        5.2    3.379        7.2    33.605       41.5   0.826        1.8
``ce_in`` internal        0.006        0.0    0.006        0.0    0.008        0.0    0.008        0.0
``we_in`` internal        0.001        0.0    0.001        0.0    0.002        0.0    0.002        0.0
``addr_in`` internal      0.000        0.0    0.000        0.0    0.000        0.0    0.000        0.0
``wd_in`` internal        0.000        0.0    0.000        0.0    0.000        0.0    0.000        0.0
``rd_out`` switching      0.034        0.0    0.035        0.1    0.006        0.0    0.006        0.0
Leakage                   0.129        0.2    0.129        0.3    1.031        1.3    1.031        2.2
``power.macro_mw``        2.500        3.1    2.500        5.3    32.000       39.5   32.000       67.8
**Subtotal**              6.871        8.5    6.051        12.8   66.652       82.3   33.873       71.7
========================  ===========  =====  ===========  =====  ===========  =====  ===========  =====

The classes add up to sign-off's ``power_mw`` (80.949 mW at release 1.1, 47.216 mW at release
1.2), and the macro rows to its ``macro_power_mw`` (73.523 mW and 39.924 mW). The check in
``scripts/power_breakdown.py`` fails above 0.1%. The eight segment banks come to 8.33 mW each at
release 1.1 and 4.23 mW each at release 1.2.

The Liberty gives ``addr_in`` and ``wd_in`` 0.013 pJ per transition, in ``internal_power``
groups on the bus. OpenSTA counts none of it, and the variants that keep only these pins give
every macro 0 W of internal power. By the Liberty energy times the annotated transition density
they would add 2.509 mW per partition in both releases:

==================  ================  ================  ================  ================
Pin                 Fingerprint bank  Fingerprint bank  Segment banks     Segment banks
                    1.1 (mW)          1.2 (mW)          1.1 (mW)          1.2 (mW)
==================  ================  ================  ================  ================
``addr_in``         0.065             0.065             0.164             0.164
``wd_in``           0.017             0.017             2.263             2.263
==================  ================  ================  ================  ================

The same product gives the counted pins (``clk``, ``ce_in``, ``we_in``) to the microwatt.

Release 1.2's clock tree class holds twelve more cells. The nine macro gates replace the way's
one SRAM gate (``u_clock.u_sram_gate``), and one ``sram_clock_feed`` buffer and ten
``sram_clock_pad_*`` buffers were added on the macro clocks. Those twenty cells draw 0.051 mW.
The tree's ``clkbuf_*`` buffers number seven fewer and draw 1.389 mW against 1.653 mW. We did
not trace which buffers lost their activity.

Patched top
-----------

=============================================================  =======  =========  =======  =========
Part                                                           1.1      Share (%)  1.2      Share (%)
                                                               (mW)                (mW)
=============================================================  =======  =========  =======  =========
Partitions, 8 x the partition's figure                         647.589  93.6       377.730  89.9
Own clock tree buffers and clock gates                         5.413    0.8        4.369    1.0
Own registers                                                  11.844   1.7        11.386   2.7
Own combinational logic                                        27.386   4.0        26.840   6.4
**Total**                                                      692.232  100.0      420.324  100.0
=============================================================  =======  =========  =======  =========

The parts add up to sign-off's 692.232 mW and 420.324 mW. The top's own cells come to
44.643 mW at release 1.1 and 42.594 mW at release 1.2. By unit:

===================  =====  =====  ========  ========  ======  ======  =====  =====  =====  =====
Unit                 Own    Own    Assigned  Assigned  1.1     1.2     Own %  Own %  Top %  Top %
                     cells  cells  1.1       1.2       (mW)    (mW)    1.1    1.2    1.1    1.2
                     1.1    1.2
===================  =====  =====  ========  ========  ======  ======  =====  =====  =====  =====
Broadcast            1,076  1,076  10,057    11,369    19.441  19.071  43.5   44.8   2.8    4.5
Ingress              588    588    5,764     6,217     8.784   8.494   19.7   19.9   1.3    2.0
Clock tree           422    279    --        --        5.413   4.369   12.1   10.3   0.8    1.0
Command decode       1,105  1,105  2,167     1,834     3.978   3.722   8.9    8.7    0.6    0.9
Hasher               216    216    4,147     4,118     3.083   3.097   6.9    7.3    0.4    0.7
Delay line           682    682    1,413     1,247     2.120   2.031   4.7    4.8    0.3    0.5
Combiner             407    407    1,919     2,051     1.207   1.231   2.7    2.9    0.2    0.3
Register file        169    169    742       808       0.337   0.336   0.8    0.8    0.0    0.1
BIST collector       166    166    533       572       0.190   0.165   0.4    0.4    0.0    0.0
Ready return         8      8      22        29        0.018   0.013   0.0    0.0    0.0    0.0
Reset tree           8      8      13        14        0.013   0.014   0.0    0.0    0.0    0.0
Reset synchronizer   3      3      29        30        0.004   0.004   0.0    0.0    0.0    0.0
Unattributed         --     --     428       471       0.053   0.048   0.1    0.1    0.0    0.0
**Own cells**        4,850  4,707  27,234    28,760    44.643  42.594  100.0  100.0  6.4    10.1
===================  =====  =====  ========  ========  ======  ======  =====  =====  =====  =====

The units are the instances of ``rtl/keymatch.sv`` (``u_command`` is the command decode,
``u_registers`` the register file and result counters, ``u_ingress`` the key-in register,
``u_delay_line`` the shift register of beat fields), with the ``ready_return`` registers of the
top itself. The clock tree holds the cells that sign-off classes as clock (``clkbuf_*``,
``clk_partition_*``, ``clk_delay``, ``clk_late`` and the units' clock gates). At release 1.1 it
also holds the eleven ``clkbuf_*`` cells of the BIST collector's fail-capture clock, which the
workload never runs.

The cells that carry no unit name, by name:

========================================  =========  ========  =========  ========
Name                                      Cells 1.1  1.1 (mW)  Cells 1.2  1.2 (mW)
========================================  =========  ========  =========  ========
``rebuffer*``                             11,810     20.301    13,929     20.315
``_N_`` (synthesized)                     5,761      2.234     5,578      2.051
``hold*``                                 5,604      2.174     4,999      1.809
``remap*``                                3,048      1.968     3,223      1.970
``input*``                                542        0.432     542        0.431
``load_slew*``                            84         0.173     111        0.174
``output*``                               120        0.046     120        0.032
``eco_cell_*``, ``eco_hold*``             265        0.057     258        0.057
**Total**                                 27,234     27.385    28,760     26.839
========================================  =========  ========  =========  ========

A cell is assigned to the one unit that its loads reach through other such cells. Where the loads
reach only partitions or ports, or more than one unit, it goes to the one unit that drives it,
and otherwise it stays unattributed:

========================================  =========  ========  =========  ========
Assigned by                               Cells 1.1  1.1 (mW)  Cells 1.2  1.2 (mW)
========================================  =========  ========  =========  ========
Loads                                     16,748     9.254     16,258     8.676
Driver                                    10,058     18.078    12,031     18.115
Unattributed                              428        0.053     471        0.048
========================================  =========  ========  =========  ========

At release 1.1 most of the broadcast's share is of the second kind, 6,298 buffers (11.962 mW)
on the broadcast's wires to the eight ways' ports. We did not count these buffers at release 1.2.

Macro duty
----------

The duty of way 0's macros was counted by ``tb/keymatch_macro_duty.sv``, bound into both macro
models, in the simulator's run of the RTL testbench with ``+test=workload +seed=1
+period_ns=0.64``. A first run prints the window, and a second counts inside it. ``ce_in`` and
``we_in`` are active high in the models. Each of the 5,000 edges of the core clock is a read
(``ce_in`` high, ``we_in`` low), a write (both high), an edge with the enable low, or no edge at
the macro (its clock gated). Release 1.2's counts are the ``DUTY`` lines of
``build/power_breakdown/duty/run.log``, and release 1.1's come from
``build/power_breakdown_r11/``. The reads and writes are the same in both releases, edge for
edge. The 1.1 column on the right prices the edges with the enable low at the 2.690 pJ per edge
that the power step charges the clock pin (below):

==================================  ======  =====  ==========  ===========  ==============  ==========  ===============
Macro of way 0                      Read    Write  Enable low  Not clocked  ``clk`` mW,     Enable low  Not clocked
                                    (%)     (%)    1.1 (%)     1.1 (%)      enable low 1.1  1.2 edges   1.2 edges (%)
==================================  ======  =====  ==========  ===========  ==============  ==========  ===============
Fingerprint bank                    77.36   3.12   19.50       0.02         0.820           0           976 (19.52)
Stage 0, bank 0                     3.38    0.86   95.74       0.02         4.024           0           4,788 (95.76)
Stage 0, bank 1                     3.42    0.66   95.90       0.02         4.031           0           4,796 (95.92)
Stage 1, bank 0                     2.26    0.64   97.08       0.02         4.080           0           4,855 (97.10)
Stage 1, bank 1                     2.54    0.54   96.90       0.02         4.073           0           4,846 (96.92)
Stage 2, bank 0                     1.62    0.44   97.92       0.02         4.116           0           4,897 (97.94)
Stage 2, bank 1                     1.64    0.46   97.88       0.02         4.114           0           4,895 (97.90)
Stage 3, bank 0                     1.20    0.28   98.50       0.02         4.140           0           4,926 (98.52)
Stage 3, bank 1                     0.94    0.28   98.76       0.02         4.151           0           4,939 (98.78)
**All nine**                                                                33.549          0           39,918 (88.71)
==================================  ======  =====  ==========  ===========  ==============  ==========  ===============

At release 1.2 no macro is clocked with its enable low, which is what the per-macro gate must
give. This holds for all 72 macros of the eight ways in the same run, not only way 0's. Each
macro's count of edges without a clock equals its release 1.1 count of edges with the enable low
plus the one edge that it missed then, so 88.71% of way 0's 45,000 macro edges are now gated.

The power step sees the same macros through the annotated activity. At release 1.1 each macro's
clock pin has 3.123 x 10^9 transitions per second, 4,997.0 rising edges in the window (99.94%),
at 2.690 pJ per edge (the Liberty's 1.345 pJ on each transition). That is 4.201 mW per macro
whatever ``ce_in`` does. At release 1.2 the pin has as many rising edges as there are cycles with
``ce_in`` high, to within 0.01 percentage point, at the same 2.690 pJ per edge. The ``ce_in`` and
``we_in`` duties are the same in both releases' annotations:

================  =========  =========  =================  =======  =======  ===============  =======
Macro of way 0    ``ce_in``  ``we_in``  ``clk`` mW while   Clock    ``clk``  Clock edges      ``clk``
                  high (%)   high (%)   ``ce_in`` is low,  edges    mW 1.1   1.2 (%)          mW 1.2
                                        1.1                1.1
================  =========  =========  =================  =======  =======  ===============  =======
Fingerprint bank  80.39      3.17       0.824              4,997.0  4.201    4,020.0 (80.40)  3.379
Stage 0, bank 0   4.03       0.85       4.031              4,997.0  4.201    202.0 (4.04)     0.170
Stage 0, bank 1   4.47       0.86       4.013              4,997.0  4.201    223.0 (4.46)     0.187
Stage 1, bank 0   2.60       0.50       4.091              4,997.0  4.201    130.0 (2.60)     0.109
Stage 1, bank 1   2.72       0.50       4.086              4,997.0  4.201    136.0 (2.72)     0.114
Stage 2, bank 0   1.86       0.34       4.122              4,997.0  4.201    93.0 (1.86)      0.078
Stage 2, bank 1   1.87       0.30       4.122              4,997.0  4.201    93.0 (1.86)      0.078
Stage 3, bank 0   1.00       0.18       4.159              4,997.0  4.201    50.0 (1.00)      0.042
Stage 3, bank 1   1.12       0.18       4.154              4,997.0  4.201    56.0 (1.12)      0.047
**All nine**                            33.602                      37.805                    4.206
================  =========  =========  =================  =======  =======  ===============  =======

The simulator's counts and the annotation agree to a few tenths of a percent, but not edge for
edge. Sign-off runs the testbench in Verilator, whose ``$urandom`` stream differs from the
simulator's, so the same seed draws another mix. The simulator's run has 3,758 lookups (72.9%
hits), 1,807 inserts, 320 deletes and 315 metadata writes, and sign-off's has 3,737 (72.0%),
1,861, 312 and 290. At release 1.1 the window and its 5,000 core clock edges are the same in
both, but the macros miss 3 of them in sign-off's activity and 1 in the simulator's run. At
release 1.2 the fingerprint bank has 4,020 clock edges in sign-off's activity and 4,024 reads
and writes in the simulator's run.

Where the power went
--------------------

At release 1.1 the edges with the enable low cost 33.6 mW of the partition's 80.95 mW (41.5%),
and 8 x 33.6 = 268.8 mW of the top's 692.2 mW. Most of the power did not depend on what the
macros do. Their clock pins and the flat macro allowance made up 72.3 of the partition's 80.9 mW
(89%) and 578 of the top's 692 mW (84%).

At release 1.2 the partition fell from 80.949 mW to 47.216 mW, by 33.733 mW. The macros' clock
pins account for 33.60 mW of it (37.805 mW to 4.206 mW):

* The segment banks' clock pins fell from 33.605 mW to 0.826 mW.
* The fingerprint bank's clock pin fell from 4.201 mW to 3.379 mW. It is read on most edges, so
  its gate is open on 80.4% of them.

This matches the 33.602 mW that release 1.1's breakdown priced from the annotation (33.549 mW
from the simulator's counts). The other classes fell by 0.133 mW together. The clock tree fell by
0.214 mW and the registers by 0.019 mW, while the combinational logic rose by 0.099 mW. The flat
macro allowance now makes up 34.5 of the partition's 47.2 mW (73%).

At the top the eight partitions fell by 269.859 mW and the top's own cells by 2.049 mW, of which
1.044 mW is its clock tree. The patched top fell from 692.232 mW to 420.324 mW.

Both figures match the estimate of the release 1.2 plan and come in slightly under it. The
partition is 47.216 mW against about 47.5 mW (0.28 mW lower), and the top is 420.324 mW against
about 425 mW (4.7 mW lower). The margins to the goals are 2.78 mW at the partition and 24.7 mW at
the top.

What failed or did not add up
-----------------------------

* Our first ``make power_breakdown`` failed its top check::

     FAIL partitions and own cells add up to 398.146 mW, sign-off power_mw 420.324 mW

  A second ``make power_breakdown`` was started in the same checkout within seconds of ours, and
  both wrote ``build/power_breakdown/top/`` at once. Our report read ``connections.tsv`` while the
  other session was writing it again. It found only 5,302 of the 28,760 cells without a unit
  name, all 3,223 ``remap*`` cells (which come last in that file) and 2,079 of the 13,929
  ``rebuffer*`` (which come just before them), and it left the other 22.178 mW of own cells out.
  The partition and duty tables of our failed report were the same as those above. The other
  run passed every check. We then ran ``make power_breakdown`` again alone. It found
  the sessions up to date, ran only the report and passed every check, with the same output.
  The tables above are from that output (``build/power_breakdown/power_breakdown.txt``).
* The report's last column for the annotated duty ("clk mW, ce_in low") gives 1.464 mW for the
  nine macros at release 1.2. It multiplies each clock pin's power by the share of time that
  ``ce_in`` is low, which holds only while the clock runs whatever ``ce_in`` does. Behind the
  per-macro gate it does not, so the figure is not power spent on edges with the enable low, and
  we left it out of the table. The simulator counted no such edge.
* The internal power of ``addr_in`` and ``wd_in`` is not counted by OpenSTA, in either release
  (2.509 mW per partition by energy times density, above).

Not measured
------------

* No corner but SS, and no window but the load window. The idle window is left out.
* The macros' real power. Their Liberty is typical-only and the 34.5 mW per partition of
  ``power.macro_mw`` is an allowance, not a measurement.
* Glitch power, because the activity comes from a zero-delay run.
* Ways 1 to 7. The partition's figure, and each of the eight partitions at the top, rest on way
  0's activity.
* The duty in sign-off's own stimulus. The counts come from the simulator's draw of the workload,
  which is not sign-off's (above).
* The unit of the unattributed top cells (428 at release 1.1, 471 at release 1.2), and whether
  the rule that assigns the other cells without a unit name (26,806 and 28,289) matches the
  designers' view of each buffer.
