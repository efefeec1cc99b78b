.. ============================================================================
.. r34_spare_cells.rst    Spare cells on both blocks
.. ============================================================================

===============================
r34: spare cells on both blocks
===============================

The spare stage ran for the first time on both blocks, with ``make spares``
and ``make spares BLOCK=listowel_tre_6lane`` on commit 1953f30 with the
stage's uncommitted edits (``flow/spares.tcl``, the spare settings of
``flow/listowel_tre.mk`` and ``flow/listowel_tre_6lane.mk``, the Makefile
and the spare section of ``scripts/check_floorplan.tcl``). The flow first
rebuilt each routed layout, whose final DEFs have release 1.3's md5
(ebc8bb0e...) and release 1.4's derivative's (d560b3a0...). The stage then
placed the groups on free sites of those databases and routed the tie nets.
The detailed router moved the wires of some neighbouring nets too, which
this run did not yet list; from run r37 the stage lists them (82 and 112
nets, design review R29). The settings and the rules are those of the Listowel-TRE
Specification, section 14.2.

The stage reported:

::

   spares.tcl: 52 groups, 572 cells, 7170.5 um2, 156 tie nets routed
   spares.tcl: 51 groups, 561 cells, 7032.6 um2, 153 tie nets routed

Each group's line in ``spares.txt`` gives its point and the reason for it.
Some lines of the eight-lane block follow:

::

   group  spare_00  962.0 1386.5  beside u_config.port_registers*
   group  spare_01  986.2 1294.8  beside u_tap.*
   group  spare_02  1183.3 1241.5  beside u_work.u_iteration.*
   group  spare_03  185.0 203.8  pitch
   group  spare_29  1629.0 955.8  pitch
   group  spare_42  44.0 1740.7  reach of the cell at 36.0, 1740.7
   group  spare_47  1232.8 1083.0  reach of the cell at 1240.8, 1083.0

Of the 52 eight-lane groups, 3 stand beside units, 39 at the pitch and 10
were added for the reach. The derivative has 3, 38 and 10. Four of the
groups added for the reach in each block stand at its left edge, since
the points of the pitch lie 150 um (eight lanes) and 130 um (six lanes)
or more inside the core. The legalizer moved the spares 8.2 um on average
from their group's point in the eight-lane block and 8.5 um in the
derivative. The largest move was the flip-flop of ``spare_47`` in the
eight-lane block, 59.8 um over 12 rows, because no nearer site was free.
The reach is measured to the nearest spare cell and still holds. The
largest move in the derivative was 30.5 um.

The detailed router's incremental run took under a second on each block.
Its first pass left 109 violations in the eight-lane block and 173 in the
derivative, 97 and 143 of them shorts on Metal2, and its second pass left
none. No antenna violation was found, so no diode was added.

The floorplan check (``scripts/check_floorplan.tcl`` with each block's
reach) then passed on both layouts. Its spare lines, with the utilization,
were:

::

   PASS utilization            53.99% (cells 860274 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   PASS spare_groups           52 groups, 572 cells, 7170.5 um2
   PASS spare_reach            farthest cell outside the channel 155.4 um from a spare cell (reach 160 um), in the channel 237.7 um
   PASS spare_places           0 spares in a halo, the channel or the notch
   PASS spare_ties             0 spares used by the ECO; 0 inputs of the others not on a tie net of their group

   PASS utilization            53.19% (cells 759383 um2, macros 586580 um2, core 2530701 um2; target 52 +- 2)
   PASS spare_groups           51 groups, 561 cells, 7032.6 um2
   PASS spare_reach            farthest cell outside the channel 141.9 um from a spare cell (reach 150 um), in the channel 216.2 um
   PASS spare_places           0 spares in a halo, the channel or the notch
   PASS spare_ties             0 spares used by the ECO; 0 inputs of the others not on a tie net of their group

Every other item of the check passed as before, among them the macro
places, the halos, the pins and the routing layers.

1. First try
============

The first build let the legalizer put 14 spares of groups 25, 28 and 29
into macro halos in the eight-lane block, and 4 of group 50 in the
derivative. The legalizer spreads a group's 11 cells over the free sites
around its point, and nothing kept it out of the halos. The floorplan
check's notch test also failed, because it took cells in the top row of
the right leg for cells in the notch. The stage now places hard placement
blockages over every halo and over the channel while the legalizer runs,
and removes them after it. The notch test now uses each cell's centre.

A second try added 8 um of allowance to the reach, for the spread of a
group's cells around its point. The eight-lane block then took 70 groups
(9,652.6 um2), over the budget of 7,539 um2, and the derivative 78. The
reach is now measured to the nearest spare cell, not to a group's point,
and the stage adds groups with the plain reach.

2. Figures
==========

The figures are listed below before and after the spares. The cell counts
exclude fill and macros. The counts before are those of runs r26 and r30,
and the stage added exactly its spare cells to them.

=================================  ===============  ===============  ===============  ===============
Figure                             8 lanes, before  8 lanes, after   6 lanes, before  6 lanes, after
=================================  ===============  ===============  ===============  ===============
Standard cells                     55,938           56,510           47,737           48,298
Standard-cell area                 853,104 um2      860,274 um2      752,350 um2      759,383 um2
Utilization on the L-shaped core   53.74%           53.99%           52.91%           53.19%
Spare groups                                        52                                51
Farthest cell outside the channel                   155.4 um                          141.9 um
from a spare cell
=================================  ===============  ===============  ===============  ===============

3. First use by the ECO stage
=============================

The derivative's metal revision was built once on this layout
(``make eco-layout``). The stage reported:

::

   metal_eco.tcl: 7 spares used, 22 nets rerouted

Its ``patch.txt`` records the forms that it took, with the distance from
each register to the centre of its group's cells:

::

   clamp  port 0  spare_02  86 um  mux
   clamp  port 1  spare_02  77 um  inverter and NOR
   clamp  port 2  spare_02  62 um  inverter and AND-OR-invert
   clamp  port 3  spare_31  118 um  mux
   decode  inverted Capture-DR net10901, inverted Shift-DR _34687_
   version  IDCODE bit 28  spare_01  27 um  mux

Group ``spare_02`` stands beside the iteration control and served three
ports, until its mux and both inverters were used. Port 3 then took the
mux of ``spare_31``. The incremental detailed route of the 22 nets left
one violation after its first pass and none after its second, with no
antenna violation.

4. Not checked
==============

The layouts with spares have not been signed off, and neither has the ECO
layout. Their timing, the frozen tables against releases 1.3 and 1.4,
DRC, LVS and the power and drop were not run, and neither was the
layer-by-layer comparison of the base and ECO masks (``make check-masks``). The
leakage of the spares is read from the kit's Liberty and was not
simulated. The sign-off of the four configurations is the next run.
