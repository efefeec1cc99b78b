.. ============================================================================
.. r11_lane_straps.rst    Second straps over the lane array
.. ============================================================================

======================================
r11: second straps over the lane array
======================================

The sixteen multipliers of the eight lanes switch together in the lane
array, in the lower-left corner of the die, where the twiddle tables leave
only Metal5 and TopMetal1 for the grid. Since run r04 the grid hook
(flow/pdn.tcl) has drawn a second set of TopMetal1 straps over the lane
array's width and a second set of Metal5 straps over its height, each
between the straps of the first set. This record measures them against a
layout without them. The rail stacks under the Metal5 straps, the first
hot-spot fix, are recorded in run r05 (VDD from 2.96% to 0.73%, VSS from
3.18% to 0.69%).

Both layouts below were built from commit 023b961's netlist and scripts,
with the straps beside the notch (run r12) and the clock-buffer padding of
run r13 on. They differ only in ``GRID_LANE_STRAPS``. Without the second
set, the bottom VDD feed nearest one sixth of the width lands on the strap
at x = 318.5 um instead of 337.4 um, so that layout's drop was taken with
that feed point moved to its pin. The other figures come as in run r12. The
lane region is the box around the eight lane tables, x = 35 to 1,008 um and
y = 38 to 1,153 um.

=======================================  ==================  ===================
Figure                                   without             with
=======================================  ==================  ===================
Virus power                              76.1 mW             76.7 mW
Worst drop VDD (block)                   10.42 mV, 0.868%    8.39 mV, 0.699%
Worst drop VSS (block)                   9.58 mV, 0.798%     7.57 mV, 0.631%
Worst drop VDD at 1.25 x power           1.085%              0.874%
Worst drop VSS at 1.25 x power           0.998%              0.788%
Worst drop VDD, lane region              10.21 mV            8.39 mV
Worst drop VSS, lane region              9.38 mV             7.29 mV
Setup WNS slow, func / capture / mbist   +0.557 ns           +0.584 ns
Setup WNS slow, shift                    +1.093 ns           +1.095 ns
Hold WNS fast, every mode                +0.043 ns           +0.048 ns
Clock skew (sign-off, registers)         0.217 ns            0.224 ns
Global-routing overflow                  0                   0
Metal5 supply share of the lane region   9.9%                12.9%
Metal5 signal wire in the lane region    187,274 um          179,051 um
=======================================  ==================  ===================

The second set lowers the worst drop by a fifth on both rails. Its cost is
3.0% of the lane region's Metal5 area, where the second Metal5 straps run.
The router moved 8,200 um of the lanes' signal wire (4.4%) off Metal5 there,
and global routing still ended with no overflow. Timing changed by less
than the spread between placements of one netlist. The sign-off lines of
the layout without the second set read:

::

   drop/VDD 0.86808 % (at most 1.6), 10.4 mV at hold12440 (801.316, 1198.58)
   drop/VSS 0.79817 % (at most 1.6), 9.58 mV at clkbuf_3_3__f__000538_ (758.38, 1225.08)

The second set stays in the grid hook.

The VSS figures of the layouts that have the straps beside the notch were
taken with the middle VSS feed at x = 1,055.64 um, where those layouts put
it. A first run of the same layouts had kept the earlier point at 1,036.74
um on the bottom ring, which read up to 0.04 mV less.
