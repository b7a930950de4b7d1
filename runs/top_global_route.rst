Top-level global-route overflow
===============================

The signed-off top (commit 059a6d0) routed clean in detail, but none of its global routes ended
within the router's derated capacity. The router stops once every gcell edge has a free track
and reports the rest::

    6_detail  [INFO GRT-9010] 1005 gcell edges exceed the adjusted capacity by 1037 tracks; all have free tracks.
    8_1       [INFO GRT-9010] 1417 gcell edges exceed the adjusted capacity by 1572 tracks; all have free tracks.
    8_1       [INFO GRT-9011] Tightest area (18.2, 167.6) (20.5, 169.9) um: 105% of what detailed routing can fill
    8_1       [INFO GRT-9010] 711 gcell edges exceed the adjusted capacity by 777 tracks; all have free tracks.
    8_2       [INFO GRT-9010] 162 gcell edges exceed the adjusted capacity by 172 tracks; all have free tracks.

Nearly all of it was horizontal, 820 tracks on M6, 557 on M4 and 192 on M2, and it lay in two
places: the key entry (x 14 to 20 um, the ingress band's east edge) and a strip along the middle
of the spine (y 164 to 176 um) from x 100 to 580 um.

Causes
------

We read the congestion reports, the nets through each overfull edge and the placement picture.

* The key bus's 537 pins stood in the middle 39 um of the spine's 74 um (y 148.8 to 187.8), two
  tracks apart on M4 and M6, because the pin placer put them where a trial placement of the
  ingress registers lay. Their wires and the ingress registers' outputs shared that height.
* Each broadcast band was packed at the ingress density (0.35) into a strip 2 to 12 um high in
  the middle of the spine. Every register in it starts a trunk along the spine to its
  partitions' pins, so several hundred trunks left from a few um of height.
* An M8 strap stands every 5 um over the spine, and under each the M5 to M8 stacks, six rows of
  cuts, broke M6 every 5.4 um. The last overfull edges all lay on those lines (y 150.5 and 170.4),
  one track over, where the router's preferred layer for long nets lost capacity.

Fixes
-----

* The key pins are spread evenly over the spine's height in bit order, M4 and M6 in turn
  (``flow/top/3_pins.tcl``).
* The broadcast bands are sized at ``BANK_DENSITY`` = 0.07, so the largest stand 61 um high.
* The timing-driven placement also reads a trial route and swells cells where demand passes 85%
  (``flow/top/5_global.tcl``), and the spine is placed at a density of 0.40 instead of 0.50.
* The M5 to M8 stacks keep to two rows of cuts (``flow/top/2_pdn.tcl``).

Each step was judged at global route from the flow's stages on a scratch build (4 threads; the
committed set gave the same final DEF at the flow's 8 threads). Edges over the derated capacity:

===================================  =========  ========  ===========  =========  ===========
Change (each adds to the one above)  Trial      8_1       8_1 after    8_2 last   Flow setup /
                                     route                repair       route      hold (ps)
===================================  =========  ========  ===========  =========  ===========
signed-off top (059a6d0)             1,005      1,417     711          162        +6.7 / +10.2
bands at 0.07                        112        310       221          11         +12.6 / +10.0
key pins spread                      1          55        25           0          +11.9 / +10.1
placement reads routes (85%)         0          14        10           0          +9.4 / +10.0
two rows of cuts, density 0.40       0          0         0            0          +30.4 / +10.0
===================================  =========  ========  ===========  =========  ===========

The flow's own drop estimate for the spine at placement rose from 0.87% to 0.94% (VDD) and from
0.85% to 1.07% (VSS) with the smaller stacks.

Tried and not kept, all from the bands and pins above:

* A lower layer adjustment, 0.15 or 0.10 in place of 0.25: 921 and 73 edges at the first
  route. The router fills what capacity it is given and stops at the first route with a free
  track everywhere.
* 0.15 on M4 to M7 with 0.25 on M2 and M3, or 0.30 to 0.35 on M6: 69 to 267 edges.
* More congestion rounds (``-congestion_iterations 200``), and routing the nets through overfull
  edges again after the incremental route (four rounds): no change.
* With the route-reading placement but six rows of cuts, placement densities of 0.40, 0.30
  and 0.20 left 6, 4 (setup -15 ps) and 20 edges at the first route. Three rows of cuts at a
  density of 0.50 left 108, and an M5 pitch of 10.8 um left 74.

Result
------

``make top_route`` at commit 29af900 gave::

    [INFO GRT-9011] Tightest area (222.3, 174.4) (224.6, 176.7) um: 83% of what detailed routing can fill; 0.0% of the die is above 100%.
    setup_wns_ps 30.4
    hold_wns_ps 10.0

with no GRT-9010 line in any stage's log, so every global route of the top ends within the
derated capacity, and detailed routing ends with no violation. The partition's global route
already ended within it. The sign-off figures of this layout are in ``top_signoff.rst``.
