.. ============================================================================
.. r10_scan_enable.rst    Scan-enable distribution
.. ============================================================================

===============================
r10: scan-enable distribution
===============================

In runs r06 and r07 shift setup had +0.035 ns at the slow corner. The path
was ``scan_en``, which the specification lets arrive 16 ns into the 20 ns
shift period, through the tree that fanout repair had built to the 6,108 SE
pins and 15 clock-gate test enables. That tree was up to 16 cells deep,
mostly small buffers and inverters of one to eight loads each, and took
3.08 ns at the slow corner:

::

   SCAN_ENABLE pins 6123 cells 1115 depth 1 to 16 insertion 0.670 to 3.077 ns

The budget is the specification's, so the tree had to become faster. The
hook flow/scan_enable.tcl, which runs after global placement, now removes
the repair's tree and builds two of its own from the floorplan. The flops
are halved by location at the median, again and again, ten times for 6,108
flops. A buffer stands at the centre of its loads at each leaf of up to
eight flops and at every second halving above it (buffers of 4, 4, 8, 8 and
16 from the leaves up), and one strong buffer beside the port drives the
top. The clock gates, which lie far apart and take their clock about
1.2 ns before the registers, get a tree of their own with leaves of up to
four gates on strong buffers. The buffers, the port net and every net
above the leaves are kept from the repairs, and the leaf nets stay free for
hold buffers.

Three steps were needed. The first tree cut insertion to 1.76 ns, but the
repairs then put a small buffer ahead of both roots on the port net and
split the gates' weak leaves, which left +0.671 ns on the gates' branch in
the flow's own timing. Strong leaves for the gates and a kept port net
brought that to +1.270 ns. Finally, chain 7's TAP flops take clk_core
through the TAP clock mux, later than the mean arrival that the port budget
counts from, and a delay cell behind the ``scan_in[7]`` port buffer keeps
their hold margin, which the flow cannot see since it reads the TAP on tck.

The figures below come from the sign-off runs r07 (commit b0c7ec3) and r14
(commit 3291b63), and from ``make scan-enable-report`` on each layout with
its own sign-off parasitics at the slow corner. The depth counts the cells
from the port to each scan-enable pin. Slack is in ns, setup / hold.

===================================  ====================  ====================
Figure                               r07                   r14
===================================  ====================  ====================
Cells in the scan-enable trees       1,115                 1,217
Depth, port to pin                   1 to 16               2 to 7
Insertion delay, slow corner         0.67 to 3.08 ns       0.56 to 2.22 ns
func, slow                           +0.609 / +0.193       +0.730 / +0.188
func, typical                        +2.777 / +0.119       +2.840 / +0.108
func, fast                           +3.400 / +0.054       +3.471 / +0.039
shift, slow                          +0.035 / +0.193       +0.818 / +0.166
shift, typical                       +1.408 / +0.119       +1.956 / +0.107
shift, fast                          +2.232 / +0.054       +2.553 / +0.039
capture, slow                        +0.609 / +0.193       +0.730 / +0.166
capture, typical                     +2.112 / +0.119       +2.183 / +0.107
capture, fast                        +2.784 / +0.054       +2.830 / +0.039
mbist, slow                          +0.609 / +0.193       +0.730 / +0.188
mbist, typical                       +2.777 / +0.119       +2.840 / +0.108
mbist, fast                          +3.400 / +0.054       +3.471 / +0.039
===================================  ====================  ====================

The worst shift path of r14 runs from the last flop of chain 5 to
``scan_out[5]`` through the new output gate, with +0.818 ns. The worst
scan-enable path follows it with +0.888 ns. The functional figures moved for other reasons: the SRAM
clock drivers (commits 723a6e1 and 4a32f02) took the worst read path from
+0.484 to +0.730 ns, and the hold margin at the fast corner, +0.039 ns on
an SRAM input in lane 1, is thinner than in r07 but met in every mode.

Not measured: the scan-enable trees at the typical and fast corners, and
the transition of ``scan_en`` at the clock gates in capture, which the
sign-off command times as part of the capture mode's case analysis only.
