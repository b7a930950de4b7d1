Partition stage channels
========================

The first placement of ``keymatch_way`` used the planned 13 um logic channels between the two
banks of each stage. The outline is set by the macros: 8 x 16.72 um of banks and four channels
wide, and the macro row plus the fingerprint bank below it (84 + 42 um and halos) tall.

::

    OUTLINE core 185.760 x 130.140 um (482 rows), utilization 57.2%
    utilization    FAIL  57.69% of the core, target 62% +-2

Placed timing was met (WNS +33.3 ps, TNS 0, hold +18.1 ps at SS), so the miss is area alone: the
first synthesis gave 1,800 um2 of cells (flops counted at scan size), about a third of what the
architecture estimated, and the macros fix both dimensions.

Two ways were open: put the fingerprint bank into the macro row (about 205 x 109 um), which
makes the top nearly three times as wide as it is tall against the required two, or narrow the
channels. We narrowed them to 10 um, which still leaves about 280 vertical M3 tracks for the 534
macro pins that face each channel.

::

    OUTLINE core 173.772 x 130.140 um (482 rows), die 175.932 x 132.300 um, utilization 61.2%
    utilization    pass  61.68% of the core, target 62% +-2

===============  ===========  ===========
Figure           13 um        10 um
===============  ===========  ===========
core (um)        185.8 x 130  173.8 x 130
utilization      57.7%        61.7%
setup WNS (ps)   +33.3        +32.7
hold WNS (ps)    +18.1        +17.7
===============  ===========  ===========

Routing of the narrower channels was not judged here; the routed partition's sign-off run is the
test of it.
