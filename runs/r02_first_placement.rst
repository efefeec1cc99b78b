.. ============================================================================
.. r02_first_placement.rst    First placement on the L outline
.. ============================================================================

=====================================
r02: first placement on the L outline
=====================================

The first placement of the complete netlist on the trial outline of
1,940 x 1,640 um measured 63.5% utilization, since the trial outline had been
sized from 600,000 um2 of cells and the placed design holds 806,443 um2 with
scan flops and repair buffers. The outline was recomputed for 52% at the
plan's aspect ratio, which gives a die of 2,130 x 1,800 um with the notch
corner at (1,278, 990). The same netlist then placed at 52.1%.

Placed timing at the slow corner, from ``make check-constraints``, is listed
below.

======== ========= ========= ==========
Mode     Setup WNS Setup TNS Hold WNS
======== ========= ========= ==========
func     +0.718    0.00      -0.506
capture  +0.718    0.00      -0.506
mbist    +0.718    0.00      -0.506
shift    -9.485    -705.16   -0.506
======== ========= ========= ==========

The hold misses are the SRAM input pins, which need about 0.76 ns of hold at
the slow corner. They are left for hold repair after the clock tree.

All 76 failing shift endpoints are the scan-enable pins of the TAP's flops,
which run on tck. In shift, scan_en is budgeted 16 ns after clk_core, and its
paths into the tck flops are a crossing that the limits bound to 8.33 ns.
The early sign-off run rejects false paths on them and a second budget
against tck, because every crossing must keep a bound. The fix is in the
design: in test mode the TAP's flops are to be clocked from clk_core, so
that chain 7 shifts on the core tree like the other chains. The fix landed
in commit 7beb6f3, and placed shift setup went from -9.374 ns to +0.686 ns
with the other modes met as before, measured on the same flow settings.
