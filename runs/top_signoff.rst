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

Still unchecked or thin: the final incremental global route leaves 162 gcell edges over the
router's derated capacity in the spine (172 tracks, none short of physical tracks; detailed
routing has no violation), and the flat timing's hold at FF is +1.8 ps. A single whole top run
with ``--record`` was not made.
