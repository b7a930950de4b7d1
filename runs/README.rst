Runs
====

One row per run that decided something, with the commit whose files it ran on. Rows 1 to 5 ran
before their fix was committed, so their commit is the one that held the flow and RTL that the
record describes. Setup slack is at SS, and hold slack is the worst of the corners that the run
timed: the flow's own estimate at SS up to placement (ideal clocks before the tree), and
sign-off's over SS, TT and FF from row 6 on. Overflow counts the gcell
edges over the router's derated capacity at the run's last global route. Utilization is
standard-cell and macro area over the core; instances count every cell and macro of the level.
Each record holds the report lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (gcell edges)
     - DRC (violations)
     - Utilization (%)
     - Instances
     - Record
   * - 1
     - be6540b
     - keymatch_way
     - synthesis
     - -234.7
     - -13,482
     - --
     - --
     - --
     - --
     - 9,622
     - `way_input_registers.rst`_
   * - 2
     - be6540b
     - keymatch_way
     - detailed placement, 13 um channels
     - +33.3
     - 0
     - +18.1
     - --
     - --
     - 57.7
     - --
     - `way_channels.rst`_
   * - 3
     - c8105ad
     - keymatch_way
     - detailed placement, 10 um channels
     - +32.7
     - 0
     - +17.7
     - --
     - --
     - 61.7
     - --
     - `way_channels.rst`_
   * - 4
     - e8f0e9b
     - keymatch
     - detailed placement
     - -143.6
     - -12,829
     - +27
     - 582 (trial route)
     - --
     - --
     - 25,830
     - `top_first_placement.rst`_
   * - 5
     - 0bcb65b
     - keymatch
     - detailed placement, retimed top
     - +16.1
     - 0
     - +34.8
     - --
     - --
     - 75.7
     - --
     - `top_first_placement.rst`_
   * - 6
     - 53be7b1
     - keymatch_way
     - whole sign-off run, SIGNOFF PASS
     - +24.4
     - 0
     - +7.6
     - 0
     - 0
     - 63.1
     - --
     - `way_signoff.rst`_
   * - 7
     - 70c5e1f
     - keymatch
     - sign-off (layout, timing, decks; logic)
     - +6.7
     - 0
     - +6.7
     - 0
     - 0
     - --
     - 31,436
     - `top_signoff.rst`_
   * - 8
     - aa7af8f
     - keymatch
     - sign-off (layout, timing, decks, ir) after the grid change
     - +5.4
     - 0
     - +4.4
     - 162
     - 0
     - --
     - 37,517
     - `top_signoff.rst`_
   * - 9
     - a252a19
     - keymatch
     - whole sign-off run, SIGNOFF PASS
     - +5.4
     - 0
     - +4.4
     - 162
     - 0
     - --
     - 37,517
     - `top_signoff.rst`_
   * - 10
     - e1fc0b1
     - both
     - whole sign-off runs with the new testbench checks, SIGNOFF PASS
     - +5.4
     - 0
     - +4.4
     - 162
     - 0
     - --
     - 37,517
     - `top_signoff.rst`_
   * - 11
     - 5691043
     - both
     - clean ``make -k signoff``: SIGNOFF PASS at both levels; top scan shift and SLVT share did not run
     - +5.4
     - 0
     - +4.4
     - 162
     - 0
     - --
     - 37,517
     - `top_signoff.rst`_
   * - 12
     - ecfe96b
     - both
     - clean ``make signoff``, exit 0
     - +5.4
     - 0
     - +4.4
     - 162
     - 0
     - --
     - 37,517
     - `top_signoff.rst`_
   * - 13
     - 29af900
     - keymatch
     - ``make top_route`` after the global-route fixes (flow's final stage)
     - +30.4
     - 0
     - +10.0
     - 0
     - 0
     - 76.0
     - 36,483
     - `top_global_route.rst`_
   * - 14
     - 29af900
     - both
     - whole sign-off runs with the outline goals and the activity checks, SIGNOFF PASS
     - +25.4
     - 0
     - +4.7
     - 0
     - 0
     - --
     - 36,483
     - `top_signoff.rst`_
   * - 15
     - 6003ec3
     - both
     - release 1.0: ``make -k release`` on a fresh clone, SIGNOFF PASS under the release bars at both levels, every own check
     - +25.4
     - 0
     - +4.7
     - 0
     - 0
     - --
     - 36,483
     - `release_1_0.rst`_
   * - 16
     - 6933f4e
     - keymatch-way_enable
     - way enable ECO on release 1.0's routed top, checks in the second decode stage, proved plan (flow's final stage)
     - +7.8
     - 0
     - +10.0
     - --
     - 0
     - 76.0
     - 36,641
     - `eco_way_enable.rst`_
   * - 17
     - fb8759b
     - keymatch-way_enable
     - whole sign-off run of the patched top with its goals, SIGNOFF PASS, recorded in ``signoff.csv``
     - +24.2
     - 0
     - +5.1
     - --
     - 0
     - --
     - 36,641
     - `eco_way_enable.rst`_
   * - 18
     - de48bee
     - keymatch-way_enable
     - whole sign-off run with the hold guard on ``key_data[226]``, SIGNOFF PASS, recorded in ``signoff.csv``; flat hold +5.1 ps (func), +4.9 ps (bist)
     - +24.2
     - 0
     - +5.1
     - --
     - 0
     - --
     - 36,642
     - `eco_way_enable.rst`_
   * - 19
     - 8eb4bd1
     - all three
     - release 1.1: ``make -k -j 2 release`` on a fresh clone, SIGNOFF PASS under the release bars at the partition, release 1.0's top and the patched top, every own check
     - +24.2
     - 0
     - +5.1
     - 0
     - 0
     - --
     - 36,642
     - `release_1_1.rst`_
   * - 20
     - fabf4f6
     - partition and patched top
     - power breakdown of release 1.1's sign-off runs (``make power_breakdown``): macro clock pins and the flat macro allowance carry 89% of the partition's 80.9 mW
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `power_breakdown.rst`_
   * - 21
     - 4820806
     - all three
     - bench only: twelve mutant draws (seeds 2 to 5) before and after the new cases, 35 survivors to 15; function group (gate-level simulation included) PASS at all three configurations
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `mutant_draws.rst`_
   * - 22
     - b15583a
     - all three
     - bench only: the macro clock contract, ``scan_en`` over due accesses, exact ``bist_fail``, segment write checks; function group PASS at all three, mutant draws at seeds 1 to 5 pass the bars with one catch lost; bench passes on a trial of per-macro clock gates (not landed)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `bench_contract.rst`_
   * - 23
     - d5928a5
     - keymatch_way
     - release 1.2 partition: a clock gate per macro, branches per gate beside the root gate, layout derate 1.15 on the macros; sign-off PASS at 47.22 mW, SRAM slack 36.4 ps (six earlier builds in the record)
     - +8.4
     - 0
     - +7.4
     - 0
     - 0
     - 63.3
     - 14,504
     - `release_1_2.rst`_
   * - 24
     - 036befb
     - keymatch and patched top
     - release 1.2 tops: partitions aimed 15 ps ahead of the top's registers, way enable patch with released cells locked; flat setup from -7.3 to +15.2 ps, sign-off PASS at 420.2 and 420.3 mW
     - +1.9
     - 0
     - +8.7
     - 0
     - 0
     - --
     - --
     - `release_1_2.rst`_
   * - 25
     - 2f302a0
     - all three
     - mutant draws round g, seeds 1 to 5 on release 1.2's RTL with the locked bench: every draw passes the bars, 32 distinct survivors, 20 of them clock gates held open
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `mutant_draws.rst`_
   * - 26
     - 5616e71
     - partition and patched top
     - power breakdown of release 1.2's sign-off runs: macro clock pins 4.2 mW a partition (37.8 mW at release 1.1), no macro edge with its enable low
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `power_breakdown.rst`_
   * - 27
     - dc2d389
     - all three
     - release 1.2: ``make -k -j 2 release`` on a fresh clone, SIGNOFF PASS under the release bars at the partition, the top and the patched top, every own check and flat timing, BIST of every macro, hand-off; 79 minutes, exit 0
     - +1.9
     - 0
     - +8.7
     - 0
     - 0
     - --
     - --
     - `release_1_2.rst`_
   * - 28
     - dd5926d
     - keymatch_way
     - release 1.3 partition: 19 spare clusters, macro inputs held to 14 ps of hold uncertainty in layout; sign-off PASS at 47.37 mW, spare distance 27.4 um, macro input hold 14.5 ps (two earlier builds in the record)
     - +16.9
     - 0
     - +7.7
     - 0
     - 0
     - 63.5
     - 17,998
     - `release_1_3.rst`_
   * - 29
     - dd5926d
     - keymatch and patched top
     - release 1.3 tops: 32 spare clusters, key inputs held 12 ps more in layout, way enable patch with near reset taps and leaves at the mean arrival; the patch went from -100.9 ps to +9.4 ps over seven builds
     - +6.7
     - 0
     - +7.4
     - 0
     - 0
     - 76.0
     - 37,994
     - `release_1_3.rst`_
   * - 30
     - dd5926d
     - partition copy
     - metal-only change trial: an inverter pair of spare cluster 12 wired into a data net, 4 nets routed on M2 and M3 with every other net held; frozen (base layers, V3 to M6), routing, drc, lvs, equiv and timing passed, 0 cells changed, 4 nets rerouted
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - `release_1_3.rst`_
   * - 31
     - dd5926d
     - keymatch_way
     - DRC draws on release 1.3's partition, seeds 1 to 40 with the whole run: 223 of 252 windows (88%), no marker outside the stock rules
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - `release_1_3.rst`_
   * - 32
     - dd5926d
     - all three
     - release 1.3: ``make -k -j 2 release`` on a fresh clone beside the checkout, lock compared; SIGNOFF PASS under the release bars at the partition and the patched top, and at the top after its sign-off, killed for memory, ran again by hand in the clone; own checks, flat timing, equivalence, BIST and hand-off pass
     - +6.7
     - 0
     - +7.4
     - 0
     - 0
     - --
     - --
     - `release_1_3.rst`_
   * - 33
     - 47a7922
     - keymatch and patched top
     - release 1.4 tops: the insert length field's bit 7 masked and hashed, ``scan_en`` and ``test_mode`` timed with 15 periods in the top's layout (+7,303.7 / +81.5 ps through both levels); the way enable patch went from -16.2 ps to +10.8 ps over three builds once the planner took the released nets nearest where it uses them; sign-off PASS at both tops (``--record``)
     - +11.7
     - 0
     - +8.7
     - 0
     - 0
     - 75.9
     - 37,804
     - `release_1_4.rst`_
   * - 34
     - 47a7922
     - all three
     - release 1.4: ``make -k -j 2 release`` on a fresh clone beside the checkout, lock compared, one uninterrupted run of 108 minutes; SIGNOFF PASS under the release bars at the partition, the top and the patched top, final DEFs equal to the project's build; own checks, flat timing in four modes, equivalence, BIST and hand-off pass
     - +11.7
     - 0
     - +8.7
     - 0
     - 0
     - --
     - --
     - `release_1_4.rst`_
   * - 35
     - 47a7922
     - keymatch_way
     - DRC draws on release 1.4's partition, seeds 1 to 50 with the whole run: 234 of 252 windows (93%), no marker outside the stock rules
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - `release_1_4.rst`_
.. _way_input_registers.rst: way_input_registers.rst
.. _way_channels.rst: way_channels.rst
.. _top_first_placement.rst: top_first_placement.rst
.. _way_signoff.rst: way_signoff.rst
.. _top_signoff.rst: top_signoff.rst
.. _top_global_route.rst: top_global_route.rst
.. _release_1_0.rst: release_1_0.rst
.. _eco_way_enable.rst: eco_way_enable.rst
.. _release_1_1.rst: release_1_1.rst
.. _power_breakdown.rst: power_breakdown.rst
.. _mutant_draws.rst: mutant_draws.rst
.. _bench_contract.rst: bench_contract.rst
.. _release_1_2.rst: release_1_2.rst
.. _release_1_3.rst: release_1_3.rst
.. _release_1_4.rst: release_1_4.rst
