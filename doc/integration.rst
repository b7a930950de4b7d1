Key-match integration notes
===========================

These notes describe release 1.4, whose views ``make handoff`` writes. The key-match subsystem
is handed over as one hardened block, ``keymatch``, that contains eight copies of the hardened
partition ``keymatch_way``. Each partition gates each SRAM macro's clock with the macro's own chip
enable, and both levels carry spare cells in their base layers. The top holds the register
``WAY_ENABLE`` (0x07), added as an ECO of its routed layout, as ``plan.rst`` describes. These
notes give what the chip needs to place, power, clock, time and test it. The outline, pins and
bumps are those of release 1.0. The power, drop, slack and clock insertion figures below were
measured on release 1.4's patched top and partition (``runs/release_1_4.rst``). Ports and
behaviour are specified in ``interface.rst``, test access in ``test.rst``, and the budgets behind
the figures below in ``plan.rst``.

Hand-off files
--------------

``make handoff`` collects each level's files in ``build/handoff/LEVEL``, every file named after
its level (``keymatch`` or ``keymatch_way``). Only the top's files are needed to build the chip.
The partition's stand beside them for flat timing and for checks at the partition level.

The partition's files are release 1.4's own. The top's files are those of the
patched top, built in ``build/keymatch_eco``, except the bump positions, which are release 1.0's
because the bumps did not change. The scripts are in ``flow/way`` for the partition and
``flow/top`` for the top, whose final, abstract and parasitic stages run on the layout that
``flow/eco`` patched. The exception is ``scripts/scan_chains.py``, whose files are checked
against ``scripts/scan_shift.tcl`` as ``test.rst`` describes. In the top's chain file, top chains
1 and 4 hold 753 flops each, because they carry the 16 flops of the two ``WAY_ENABLE`` copies.

=============================  ==========================  ==================  ====================
File                           Content                     Written by          Script
=============================  ==========================  ==================  ====================
``LEVEL.gds``                  layout, with the            ``way_gds``,        ``gds.py``
                               partitions merged at top    ``eco_gds``
``LEVEL.v``                    final netlist               ``way_final``,      ``9_final.tcl``
                                                           ``eco_final``
``LEVEL.lef``                  abstract                    ``way_abstract``,   ``abstract.tcl``
                                                           ``eco_abstract``
``LEVEL_SS.lib`` (TT, FF)      timing view of a corner     the same            ``abstract.tcl``
``LEVEL_SS.spef`` (TT, FF)     parasitics of a corner      ``handoff``         ``spef.tcl``
``LEVEL.func.sdc`` (shift,     constraints of a mode       ``handoff``         copied from
bist)                                                                          ``constraints/``
``LEVEL_scan_chains.csv``      scan chains                 ``handoff``         ``scan_chains.py``
``keymatch_bumps.txt``         bump positions              ``top_pdn``         ``2_pdn.tcl``
=============================  ==========================  ==================  ====================

Each Liberty view is written in a session with only its own corner loaded, from the bist-mode
constraints without port driving cells, so its arcs carry no driver delay. The top's views time
the partitions by the partition's views of the same corner.

The kit has one set of extraction rules, with a single model, so there are no slow or fast
parasitics. Each level's three SPEF files are extracted from its final database with those rules,
a session for each corner, and carry the same parasitics under each corner's name. The
partition's files equal the final stage's extraction, from which the Liberty views were written,
line for line. At release 1.0 the top's files differed from it only where a few scan pins tap
their nets (at most 9 of 33,969 nets, with the same capacitance), since the extraction does not
repeat exactly. Sign-off extracted the same layouts with the same rules by its own tool and read
6% (top) to 8% (partition) less total net capacitance, with more of it as coupling. Flat timing,
which closed, used sign-off's extraction.

The constraints source the sign-off command's helper ``sdc.tcl`` for ``at_mean_arrival``, so a
chip flow without it must replace that call by the clock latency given under Clock below.

Outline and pins
----------------

The block is 737.10 x 340.74 um and routes on M1 to M7. M8 and M9 carry only the supply mesh,
and every signal pin is on M4, M5 or M6 at the die edge.

=============  ==============================================================================
Edge           Pins
=============  ==============================================================================
west           ``key_valid``, ``key_data``, ``key_len``, ``key_tag``, ``key_ready``, within the
               spine's height (about 76 um at mid-height)
east           ``res_valid``, ``res_hit``, ``res_index``, ``res_tag`` and the other result
               outputs, within the spine's height
south          ``clk`` at the middle of the edge, ``rst_n``, ``scan_en``, ``test_mode``,
               ``bist_done`` and ``bist_fail`` in the centre channel, and the 54 scan inputs and
               outputs in the channels between partitions
=============  ==============================================================================

The abstract blocks M1 to M9 over the whole outline. The chip must keep its cells, signal routes
and supply straps off the block, and reach the pins from outside the outline.

Power
-----

There is one supply, VDD and VSS at 0.63 V (SS). The block's supply pins are the M9 straps of its
mesh (2.0 um wide at a 10 um pitch), which expect flip-chip bumps of 16 um, 40 um apart per rail
and staggered by 20 um between the rails, 144 bumps per rail. ``keymatch_bumps.txt`` gives each
bump's rail, centre and pad size in the block's coordinates, and the chip's bump plan must place a
bump of that rail at each. Sign-off's IR analysis feeds each bump at four points on its pad
(``[power]`` sources in ``signoff/keymatch.setup.toml``).

==================================  ===================================================
Figure                              Value
==================================  ===================================================
Power at the workload, SS           419.6 mW: 40.7 mW in the top's cells and 47.4 mW
                                    in each partition, mostly the macros' flat allowance
Static drop at the top              1.51% (VDD), 1.42% (VSS), against 2%
Static drop inside a partition      0.26%, against 1%
==================================  ===================================================

The 3% drop of the specification is shared as 2% at the top and 1% in a partition. The analysis
takes each bump as an ideal supply, so the drop in the package and the bumps comes on top of
these figures.

Clock
-----

``clk`` is the only clock, 640 ps. All registers of both levels are on it, there is no clock
crossing inside the block, and ``rst_n`` is released through a two-flop synchronizer.

Port delays are constrained from the mean clock arrival at the level's registers, not from the
``clk`` pin. The chip must therefore clock the registers that face the block at that mean
arrival, that is later than the block's ``clk`` pin by the block's insertion delay. The Liberty
views give it as clock tree paths, over input slews of 0 to 261 ps:

=======  ====================  ====================  ====================  ====================
Corner   Top, shortest (ps)    Top, longest (ps)     Partition, shortest   Partition, longest
=======  ====================  ====================  ====================  ====================
SS       366 to 409            440 to 513            180 to 238            215 to 286
TT       280 to 319            338 to 394            135 to 181            159 to 216
FF       230 to 264            279 to 324            108 to 142            129 to 174
=======  ====================  ====================  ====================  ====================

The ranges span the views' whole table of input slews (``make view_clock_paths``). The patched
top's final stage puts the mean register arrival at 447 ps (SS), 334 ps (TT) and 270 ps (FF)
behind a ``clk`` pin driven by a BUFx4 cell, with 44 ps of spread at SS.

Port timing
-----------

Every input is driven by a BUFx4_ASAP7_75t_R cell and every output loads 4 fF, and delays count
from the mean clock arrival. The figures are those of the SDCs of each mode, and the
``[[timing.port]]`` entries of ``signoff/keymatch.setup.toml`` and ``signoff/keymatch_way.toml`` hold
sign-off to them.

================  ======================================  ==========  ===========  ===========
Level             Ports                                   Modes       Input        Output
                                                                      delay (ps)   delay (ps)
================  ======================================  ==========  ===========  ===========
``keymatch``      ``key_valid``, ``key_data``,            func, bist  0 to 290
                  ``key_len``, ``key_tag``
``keymatch``      ``key_ready``, ``res_*``,               func, bist               0 to 255
                  ``bist_done``, ``bist_fail``
``keymatch``      ``scan_en``, ``test_mode``              func, bist  0 to 290
``keymatch``      ``scan_in``, ``scan_out``               func, bist  0 to 128     0 to 128
``keymatch``      every port but ``rst_n``                shift       0 to 2,000   0 to 2,000
``keymatch``      ``rst_n``                               all         none
``keymatch_way``  ``lk_*``, ``up_*``, ``bist_start``,     func, bist  0 to 384
                  ``rst_n``, ``scan_en``,
                  ``test_mode``, ``scan_in``
``keymatch_way``  ``mt_*``, ``bist_done``,                func, bist               0 to 384
                  ``bist_fail``, ``scan_out``
``keymatch_way``  every port                              shift       0 to 2,000   0 to 2,000
================  ======================================  ==========  ===========  ===========

The clock is 640 ps in func and bist mode and 10 ns in shift mode, with 20 ps of setup and 8 ps
of hold uncertainty in each. The key inputs may thus arrive up to 290 ps after the reference
edge, and the results leave with 255 ps of the period left outside, as the specification gives.
The minimum delays are 0 ps, so hold is checked against a boundary with no delay outside.
``rst_n`` has no clocked budget, only a bound of 640 ps on its wire from the port and no hold
check. Case analysis holds ``scan_en`` and ``test_mode`` in every mode, so sign-off times no path
from them. Layout frees them and times their paths from these delays with 15 functional periods
(9.6 ns) for setup and at the launching edge for hold, as doc/test.rst (Scan) gives.

The port budgets and the insertion delays involve no macro arc, though the macros' clock pins load
the tree by their typical view at every corner. The slack figures below include paths into and
out of the macros, which are timed by that typical view with twice the cells' derate, and are
estimates.

===================================  ========================================================
Figure                               Value
===================================  ========================================================
Top's own sign-off                   setup +11.7 ps (SS), hold +8.7 ps (FF) (estimate)
Partition's own sign-off             setup +16.9 ps (SS), hold +7.7 ps (FF) (estimate)
Flat timing across both levels       setup +21.2 ps (SS), hold +7.7 ps (FF) in func and in
                                     bist (estimate)
Test controls, flat, layout's rule   setup +7,303.7 ps (SS), hold +81.5 ps (FF)
===================================  ========================================================

The margins are thin, so the chip's clock to the block should be balanced to the insertion above
and not skewed against the key bus.

What the chip must do
---------------------

* Place the block, keep the chip's cells, routes and straps outside its outline, and reach its
  pins from the edges given above.
* Drive ``clk`` at the middle of the south edge, and clock the registers that face the block at
  its mean register arrival (Clock above).
* Meet the port delays of the table, with the chip's side of each path inside the delay given
  for it.
* Place a VDD or VSS bump at each position of ``keymatch_bumps.txt``, and budget the drop in the
  package and the bumps beyond the block's own.
* Drive ``rst_n`` low for at least 4 edges of a running ``clk``, and release it at any time. It
  has only a wire bound of 640 ps, and the release is synchronized inside (``interface.rst``,
  Reset).
* Hold ``scan_en`` and ``test_mode`` low in functional use and in BIST, and drive the 54
  ``scan_in`` bits to a fixed level. In test, connect the scan ports to the chip's test access and
  follow ``test.rst`` for the shift and capture settings. BIST needs no pin of its own. It starts
  by a configuration packet and reports on ``bist_done`` and ``bist_fail``.

Metal-only changes
------------------

Release 1.3 carries spare cells in the base layers of both levels (``plan.rst``, Spare cells): 19
clusters in each partition and 32 at the top, 17 cells each. A change of function found after the
base layers are made is wired through them in metal and vias alone. The table gives what such a
change may touch.

==========================================  ==================================================
Item                                        In a metal-only change
==========================================  ==================================================
Wiring of the changed nets                  routed again, on the change's own layers
Pins of the spares used                     taken off the tie net and wired, dont_touch cleared
Tie net of the cluster used                 loses those pins and is routed again
Cells, masters, places and orientations     never change, fill, decaps and taps included
Nets that the change does not touch         keep their released wiring exactly
Layers above the change                     no shape added, moved or removed
==========================================  ==================================================

We keep a change to M1 to M3 with V1 and V2, near its cluster, so that the long routes and the
clock trunks on M4 and above stay as released and V3 to M6 need no new mask. The hand-off table
of each level (``keymatch_way_spares.csv``, ``keymatch_spares.csv``) gives every spare's cluster,
cell, instance, place and tie net, and whether it is still free.

The method is in ``flow/spare_eco``. A change is written as a list of edits, one a line::

   release spare_way_12_inv_0
   disconnect hold2247 A
   disconnect spare_way_12_inv_0 A
   connect spare_way_12_inv_0 A net2178
   create spare_way_12_inv_0_y
   connect spare_way_12_inv_0 Y spare_way_12_inv_0_y

``release`` takes only a spare and clears its dont_touch before its pins are touched. The list is
named in ``SPARE_TRIAL_EDITS``, and ``make spare_trial`` then works on a copy of the routed
partition (``SPARE_TRIAL_SOURCE`` names another release folder):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - What it does
   * - ``1_edit.tcl``
     - applies the edits to the routed database, and stops if the spare check finds any difference
       other than the released spares' flag and pins
   * - ``2_route.tcl``
     - in a session read from the DEF, turns every other net into a special net with its own
       shapes, routes only the changed nets on M2 and M3, and stops if a held shape moved
   * - ``splice.py``
     - puts the routed nets into the edited DEF, after checking that every other net is as
       released
   * - ``gds.py``, ``vias.py``
     - streams the GDS again and compares each layer's shape count with the released GDS
   * - ``3_timing.tcl``
     - extracts the patched layout and times every pin on a changed net

Note that the router moves routed neighbours and clock trunks to make way whatever their wire type
or dont_touch flag, which is why every untouched net is held as special wiring. The session reads the
DEF, because holding nets this way in a session read from a routed database is known to crash
(``signoff help closing``, ECOs); this was not tried here. A DEF
streamed from another folder can lose its vias with only a warning, which ``vias.py`` would show
as thousands of shapes missing on a via layer.

``make spare_trial_signoff`` runs sign-off's ``frozen``, ``routing``, ``drc``, ``lvs``, ``equiv``
and timing checks with ``flow/spare_eco/keymatch_way-spare_trial.toml``. Its ``[frozen]`` section
is what says that the change is metal-only::

   [frozen]
   start = "build/spare_trial/start/final.def"
   keep = ["base_layers"]
   layers = ["V3", "M4", "V4", "M5", "V5", "M6"]

``base_layers`` fails on any cell added, removed, moved or resized, fill included, and each entry
of ``layers`` fails on any wire, via or fill shape changed on that layer. ``nets_rerouted`` counts
the changed nets. ``equiv`` proves the patched netlist equal to the released one, scan included.
Sign-off's DRC checks a fifth of the windows in a run, so a change's own area must be seen to lie
in a checked window, with further ``--seed`` draws where it does not.
