Key-match integration notes
===========================

The key-match subsystem is handed over as one hardened block, ``keymatch``, that contains eight
copies of the hardened partition ``keymatch_way``. These notes give what the chip needs to place,
power, clock and time it. Ports and behaviour are specified in ``interface.rst``, test access in
``test.rst``, and the budgets behind the figures below in ``plan.rst``.

Views
-----

``make handoff`` builds both levels from the checkout and collects their views under
``build/handoff``:

=============  =============================================  ==================================
View           ``keymatch``                                   ``keymatch_way``
=============  =============================================  ==================================
Layout         ``final.gds``, with the partitions merged      ``final.gds``
Abstract       ``keymatch.lef``                               ``keymatch_way.lef``
Timing         ``keymatch_SS.lib``, ``_TT.lib``, ``_FF.lib``  ``keymatch_way_SS.lib`` and so on
Netlist        ``final.v``, with the partitions as instances  ``final.v``
Parasitics     ``final.spef``                                 ``final.spef``
Constraints    ``keymatch.func.sdc``, ``.shift``, ``.bist``   ``keymatch_way.func.sdc`` and so on
=============  =============================================  ==================================

Each Liberty view is written in a session with only its own corner loaded, from the bist-mode
constraints without port driving cells, so its arcs carry no driver delay. The top's views time
the partitions by the partition's views of the same corner. The constraints source the sign-off
command's helper ``sdc.tcl`` for ``at_mean_arrival``, so a chip flow without it must replace that
call by the clock latency given under Clock below.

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

The abstract blocks M1 to M9 over the whole outline, so no chip signal crosses the block.

Power
-----

There is one supply, VDD and VSS at 0.63 V (SS). The block's supply pins are the M9 straps of its
mesh (2.0 um wide at a 10 um pitch), which expect flip-chip bumps of 16 um, 40 um apart per rail
and staggered by 20 um between the rails, 144 bumps per rail. The flow writes their positions to
``reports/bumps.txt`` in the top's build folder, and sign-off's IR analysis feeds each bump at
four points on its pad (``[power]`` sources in ``signoff/keymatch.toml``).

==================================  ===================================================
Figure                              Value
==================================  ===================================================
Power at the workload, SS           693.8 mW: 46.2 mW in the top's cells and 81.0 mW
                                    in each partition, mostly in its macros
Static drop at the top              1.52% (VDD), 1.69% (VSS), against 2%
Static drop inside a partition      0.29%, against 1%
==================================  ===================================================

The 3% drop of the specification is shared as 2% at the top and 1% in a partition. The analysis
takes each bump as an ideal supply, so the drop in the package and the bumps comes on top of
these figures.

Clock and timing
----------------

``clk`` is the only clock, 640 ps. All registers of both levels are on it, there is no clock
crossing inside the block, and ``rst_n`` is released through a two-flop synchronizer.

Port delays are constrained from the mean clock arrival at the block's registers, not from the
``clk`` pin. The chip must therefore clock the registers that face the block at that mean
arrival, which the top's Liberty view gives as its clock tree paths:

=======  ==========================  ==========================
Corner   Shortest tree path (ps)     Longest tree path (ps)
=======  ==========================  ==========================
SS       403 to 429                  462 to 494
TT       311 to 324                  356 to 377
FF       254 to 262                  295 to 309
=======  ==========================  ==========================

Within that reference the key inputs may arrive up to 290 ps after the edge and the results
leave with 255 ps of the period left outside, as the specification gives. The minimum delays
are 0 ps, so hold is checked against a boundary with no delay outside. Scan ports take 20% of
the 10 ns shift period outside, and ``rst_n`` only a one-period wire bound.

The block closes with 5.4 ps of setup slack at SS and 4.4 ps of hold slack at FF in its own
sign-off, and flat timing across both levels gives +5.4 ps and +2.4 ps. The margins are thin, so
the chip's clock to the block should be balanced to the figures above and not skewed against the
key bus.

Test
----

``test.rst`` describes BIST through configuration packets and the status pins, and scan with
its 54 chains (six per partition and six at the top, at most 735 flops) and the shift and capture
settings of ``scan_en`` and ``test_mode``. Scan patterns have not been generated.
