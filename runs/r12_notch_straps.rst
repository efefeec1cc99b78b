.. ============================================================================
.. r12_notch_straps.rst    Straps beside the notch corner
.. ============================================================================

====================================
r12: straps beside the notch corner
====================================

In run r07 the worst static drop on VDD lay in the upper leg beside the
notch corner (0.73% near 1,166, 1,402 um), the point of the L farthest from
every feed. Current reaches it from the three bottom feeds up the TopMetal1
straps, over 1.4 mm, and from the two left feeds along the top ring and the
Metal5 straps, over 1.2 mm. The second TopMetal1 straps stopped at the lane
array's right edge (x = 1,008 um).

The grid hook (flow/pdn.tcl) now continues the second strap set from the
lane array's right edge towards the notch corner, found by query of the die
polygon, and keeps one pitch clear of the ring on the notch edge. That adds
two straps of each rail, 6 um wide, from the bottom ring to the top ring at
x = 1,053 to 1,172 um, with their via arrays to every Metal5 strap and their
stacks to the rails. The new VSS strap at x = 1,055.64 um is now the VSS
strap nearest the middle of the bottom edge, so the middle VSS feed moved
onto it. A first try put the new straps midway between the
existing ones. The grid generator drew none of them, because the midway
positions of one rail are those of the other rail's first straps. The new
straps therefore keep the lattice of the lane straps.

Both layouts below were built from commit 023b961's netlist and scripts
with the clock-buffer padding of run r13 on. They differ only in
``GRID_NOTCH_STRAPS``. The figures come from the sign-off command's power,
ir, slack and clocks checks on each layout, from scripts/region_drop.py and
scripts/region_metal.py on the same layouts, and from the flow's final
global-routing report. The drop at 1.25 times the virus power is 1.25 times
the drop at the virus power, since the static solution is linear in the
current. The notch band is x = 678 to 1,278 um over the full height.

=======================================  ==================  ===================
Figure                                   without             with
=======================================  ==================  ===================
Virus power                              77.2 mW             76.7 mW
Worst drop VDD (block)                   9.19 mV, 0.766%     8.39 mV, 0.699%
Worst drop VSS (block)                   8.39 mV, 0.699%     7.57 mV, 0.631%
Worst drop VDD at 1.25 x power           0.958%              0.874%
Worst drop VSS at 1.25 x power           0.874%              0.788%
Worst drop VDD, notch band               8.82 mV             8.22 mV
Worst drop VSS, notch band               8.39 mV             7.57 mV
Setup WNS slow, func / capture / mbist   +0.431 ns           +0.584 ns
Setup WNS slow, shift                    +0.957 ns           +1.095 ns
Hold WNS fast, every mode                +0.052 ns           +0.048 ns
Clock skew (sign-off, registers)         0.278 ns            0.224 ns
Global-routing overflow                  0                   0
Metal5 signal wire in the notch band     198,919 um          197,084 um
Metal5 supply share of the notch band    11.8%               11.8%
=======================================  ==================  ===================

The new straps take no Metal5 tracks, since they are on TopMetal1 and join
Metal5 only at the existing Metal5 straps. Their stacks to the rails close
a few Metal2 to Metal4 tracks under each strap, and global routing still
ended with no overflow. The timing differences come from a different
placement of the same netlist, not from the straps, which load no signal.
The sign-off lines of the layout with the straps read:

::

   drop/VDD 0.69933 % (at most 1.6), 8.39 mV at rebuffer2963 (492.99, 1084.69)
   drop/VSS 0.63058 % (at most 1.6), 7.57 mV at clkbuf_leaf_131_clk_core (1235.4, 1406.54)

The worst VDD point has moved from the notch corner to the channel between
the two columns of lane tables. The worst VSS point is still beside the
notch corner. The fix stays in the grid hook.

The VSS figures of the layout that has the straps beside the notch were
taken with the middle VSS feed at x = 1,055.64 um, where that layout puts
it. A first run of the same layout had kept the earlier point at 1,036.74
um on the bottom ring, which read up to 0.04 mV less.
The layout without these straps keeps its middle VSS feed at 1,036.74 um.
