.. ============================================================================
.. r13_clock_buffer_spread.rst    Clock buffers spread by padding
.. ============================================================================

=====================================================
r13: clock buffers spread by padding (left out)
=====================================================

The requirements foresee the clock tree's densest cells landing where the
drop is worst. scripts/clock_cell_map.tcl counts the clock-tree cells (tree
buffers and inverters, clock gates and the SRAM clock drivers) of a routed
layout on tiles of 150 x 150 um. On the layout of commit 023b961, the
densest tiles lie in the upper leg left of the notch corner, next to the
region of worst drop, and above the lane array:

::

   CLOCK_CELLS 1863 in tiles of 150.0 um
   tile x  750- 900 y 1200-1350 :  64 clock cells, 738 um2
   tile x  300- 450 y  900-1050 :  53 clock cells, 650 um2
   tile x  450- 600 y 1500-1650 :  52 clock cells, 806 um2
   tile x  600- 750 y 1500-1650 :  51 clock cells, 769 um2
   tile x  900-1050 y 1200-1350 :  50 clock cells, 816 um2

In the densest tile, 73 of the flops belong to the lanes and 16 to the
TAP's data register, and each leaf stands among the 7 flops that it clocks.
The clock hook (flow/clock.tcl) was given a setting that keeps two sites free on either
side of every clock buffer before the last detailed placement, so that the
leaves push their neighbours apart.

Both layouts below were built from commit 023b961's netlist and scripts
with both sets of second straps. They differ only in the padding. The
figures come as in run r12.

=======================================  ==================  ===================
Figure                                   without padding     with padding
=======================================  ==================  ===================
Virus power                              76.8 mW             76.7 mW
Worst drop VDD (block)                   8.64 mV, 0.720%     8.39 mV, 0.699%
Worst drop VSS (block)                   7.50 mV, 0.625%     7.57 mV, 0.631%
Worst drop VDD at 1.25 x power           0.900%              0.874%
Worst drop VSS at 1.25 x power           0.781%              0.788%
Worst drop VDD, notch band               8.23 mV             8.22 mV
Worst drop VSS, notch band               7.50 mV             7.57 mV
Setup WNS slow, func / capture / mbist   +0.568 ns           +0.584 ns
Setup WNS slow, shift                    +1.067 ns           +1.095 ns
Hold WNS fast, every mode                +0.056 ns           +0.048 ns
Clock skew (sign-off, registers)         0.223 ns            0.224 ns
Global-routing overflow                  0                   0
Clock cells in the densest tile          64                  64
Metal5 signal wire in the notch band     197,173 um          197,084 um
=======================================  ==================  ===================

The padding moves each leaf by a few sites, but no leaf leaves its tile:
the tile counts are the same in both layouts. The drop in the notch band,
where the dense leaves are, is unchanged on VDD and 0.07 mV worse on VSS.
The 0.25 mV better VDD figure of the block lies at a different cell in the
channel between the lane columns, and is within the spread between
placements of one netlist (compare run r12). The leaves cannot leave the
flops they clock without adding skew and clock wire, and at 0.70% the drop
has over half of its 1.6% limit to spare. The padding is therefore left out
of the clock hook. The release layout equals the layout without padding,
file for file.

The VSS figures of the layouts that have the straps beside the notch were
taken with the middle VSS feed at x = 1,055.64 um, where those layouts put
it. A first run of the same layouts had kept the earlier point at 1,036.74
um on the bottom ring, which read up to 0.04 mV less.
