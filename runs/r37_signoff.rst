.. ============================================================================
.. r37_signoff.rst    Clean make signoff of release 1.5 with the record
.. ============================================================================

======================================================
r37: clean make signoff of release 1.5 with the record
======================================================

A fresh clone of commit fc1d4de, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` in 120 minutes on 15 cores. make first
rebuilt releases 1.3 and 1.4 from their commits, both blocks, their spare
stages, the metal revision's sources, synthesis and ECO (13 minutes), then
signed off the four configurations one after the other with ``-j 7``, ran
the own checks of the three layouts and wrote and read back the hand-off
views. make ended without an error, and every own check passed.

The final DEFs of releases 1.3 and 1.4 as make rebuilt them have their
releases' md5 (ebc8bb0e and d560b3a0), and the current sources build the
same base layouts. The layouts with spares and the metal revision match the
build of the same stages in the working folder (md5 b20c8097, 91c27be3 and
2efb308a). The stages reported:

::

   spares.tcl: 52 groups, 572 cells, 7170.5 um2, 156 tie nets routed, 82 other nets moved
   spares.tcl: 51 groups, 561 cells, 7032.6 um2, 153 tie nets routed, 112 other nets moved
   metal_eco.tcl: 7 spares used, 22 nets rerouted, 1 other nets moved

The sign-off ended:

::

   SIGNOFF PASS listowel_tre: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_140: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_6lane: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_6lane-eco: 31 passed; not applicable: rebuilt, levels, record

1. Frozen, equivalence and the metal revision
=============================================

The frozen check's figures are given below for each configuration.

==========================  ===========  =====  =======  =====  =======  ==============
Configuration               Start        Added  Removed  Moved  Resized  Nets rerouted
==========================  ===========  =====  =======  =====  =======  ==============
``listowel_tre``, ``_140``  release 1.3  572    0        0      0        238
``listowel_tre_6lane``      release 1.4  561    0        0      0        265
``listowel_tre_6lane-eco``  with spares  0      0        0      0        23
==========================  ===========  =====  =======  =====  =======  ==============

The nets rerouted equal the stages' own lists: the tie nets and the other
nets that the router moved (156 + 82, 153 + 112), and the ECO's 22 rewired
nets and one moved net. The metal revision's ``equiv`` proved its routed
netlist equal to the synthesis of the patched RTL, its ``rtl`` check read
the patched RTL, and its gate-level bench passed 24 of 24 runs, the ten
planted BIST faults among them. In its config run the clamp case passed on
the final netlist:

::

   design: IDCODE 1a176001, version 1, 6 lanes, 6 lane tables, 10 macros, BIST_STATUS 11 bits
   clamp: iteration count 3 at 6 lanes, latency 5953 cycles
   BENCH PASS

The layer comparison of the revision's GDS with its start's (``make
check-masks``) gave the mask list:

::

   Changed layers: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)
   PASS compare_masks: 8 metal and via layers changed, no base layer, 35 layers compared (137 s)

2. Figures
==========

The figures of each configuration are listed below. Slack is in ns, setup
at the slow corner in func, capture and mbist, hold at the fast corner.

===================================  ========================  ====================  ========================  ========================
Figure                               ``listowel_tre``          ``listowel_tre_140``  ``listowel_tre_6lane``    metal revision
===================================  ========================  ====================  ========================  ========================
Setup, func / shift                  +1.323 / +1.078           +0.133 / +1.078       +0.774 / +1.160           +0.774 / +1.160
Hold                                 +0.066                    +0.066                +0.082                    +0.082
Virus power                          71.88 mW                  83.84 mW              57.67 mW                  57.84 mW
Clock power                          6.15 mW                   7.17 mW               5.38 mW                   5.39 mW
Static drop VDD / VSS                0.69% / 0.58%             0.81% / 0.68%         0.45% / 0.42%             0.45% / 0.42%
Skew, slow / typical / fast          0.539 / 0.355 / 0.256 ns  the same              0.501 / 0.317 / 0.232 ns  0.501 / 0.317 / 0.232 ns
Utilization                          53.99%                    the same              53.19%                    53.19%
Placed cells                         56,510                    the same              48,298                    48,298
Bench: symbol / latency / iteration  6,373 / 6,384 / 2,219     the same              5,648 / 5,656 / 2,964     5,648 / 5,656 / 2,964
===================================  ========================  ====================  ========================  ========================

Against runs r26 and r32 no figure of the layouts with spares moved beyond
noise: setup and hold are the same to the picosecond, power within
0.003 mW, drop and skew the same. The metal revision's setup in func is
0.2 ps below the base's, and its virus power 0.3% above it, since its virus
runs two iterations back to back and its window ends at 205,780 ns against
the base's 304,607 ns. The drop at 1.25 times the virus power is 0.87% /
0.73%, 1.01% / 0.85%, 0.56% / 0.52% and 0.56% / 0.52%.

The own checks read:

::

   PASS utilization            53.99% (cells 860274 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   PASS spare_reach            farthest cell outside the channel 155.4 um from a spare cell (reach 160 um), in the channel 237.7 um
   PASS utilization            53.19% (cells 759383 um2, macros 586580 um2, core 2530701 um2; target 52 +- 2)
   PASS spare_reach            farthest cell outside the channel 141.9 um from a spare cell (reach 150 um), in the channel 216.2 um
   PASS spare_ties             7 spares used by the ECO; 0 inputs of the others not on a tie net of their group
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles (build/own_6lane_eco/four_state/netlist.log)
   own checks: 0 failed
   PASS gds: build/views/listowel_tre_6lane_eco/listowel_tre_6lane.gds has the one top cell listowel_tre_6lane, 348 cells in all

The run added the metal revision's first rows to runs/signoff.csv; the
other configurations' rows moved by the spares' cell area and wire length,
and by less than 0.01% in slack and power.

Not checked, as in run r26: the kit's density rules, current density in the
grid, glitch power and dynamic drop.
