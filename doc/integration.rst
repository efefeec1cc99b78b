.. ============================================================================
.. integration.rst    Integration notes for the chip top
.. ============================================================================

===============================
Listowel-TRE integration notes
===============================

Listowel-TRE is one hardened block, ``listowel_tre``, placed beside its IFFT
engine in the central-office DSP. The block is an L, and the IFFT engine
fills the notch at its upper right. This note gives the outline, the pins,
the supply feeds, the clocks and the timing modes as the layout flow builds
them at placement.

1. Outline
==========

The die is an L whose notch takes the upper right 40% of the width and 45% of
the height. It is drawn as a rectilinear die area, so the rows, the pins and
the supply ring follow the L, and nothing of the block lies in the notch. The
core keeps 35 um inside every edge of the die for the supply ring.

The corners of the die and of the core are listed below in um,
counter-clockwise from the origin.

====== ====================================================================
Shape  Corners
====== ====================================================================
Die    (0, 0), (2130, 0), (2130, 990), (1278, 990), (1278, 1800), (0, 1800)
Core   (35, 35), (2095, 35), (2095, 955), (1243, 955), (1243, 1765), (35, 1765)
====== ====================================================================

The rows move the core's lower edge to 37.8 um, which leaves the L-shaped
core 2,863,334 um² of area.

1.1 Size
--------

The outline is set so that standard cells and macros fill 52% of the
L-shaped core, without fill. For a die of width W and height H with a margin
m of 35 um, the core's area is

.. math::

   A_{core} = (W - 2m)(H - 2m) - 0.4\,W \cdot 0.45\,H

The first complete RTL placed with 806,443 um² of cells, scan flops and
repair buffers included, and 685,557 um² of macros. That asks for 2.87 mm² of
core, and at the plan's aspect ratio of 1640/1940 for a die of 2130 x 1800 um.
The placed design fills 52.1% of it. The trial outline of 1940 x 1640 um had
been sized from 600,000 um² of cells and measured 63.5% with this netlist.
The outline is recomputed in the same way at RTL freeze.

2. Macros
=========

Every macro is placed by the flow from its kind, in R0 or MX only, so that
its Metal2 pins, all on one long edge, face the logic that uses them. Each
keeps a halo of 40 um free of cells. The table lists the lower left corner
of each macro's outline in um.

================================= ====== ================= =================
Macros                            Orient Lower left        Pins face
================================= ====== ================= =================
Twiddle tables of lanes 0 and 4   MX     (35.0, 37.8)      lane band 1
                                         (591.4, 37.8)
Twiddle tables of lanes 1 and 5   R0     (35.0, 456.6)     lane band 1
                                         (591.4, 456.6)
Twiddle tables of lanes 2 and 6   MX     (35.0, 615.4)     lane band 2
                                         (591.4, 615.4)
Twiddle tables of lanes 3 and 7   R0     (35.0, 1034.1)    lane band 2
                                         (591.4, 1034.1)
Symbol buffer 0                   R0     (1678.1, 170.1)   egress band
Symbol buffer 1                   MX     (1678.1, 401.4)   manager band
Symbol buffer 2                   R0     (1678.1, 725.0)   manager band
Clip list                         R0     (457.9, 1697.1)   update logic
================================= ====== ================= =================

The lane array stands in two columns in the lower left corner, against the
left and bottom edges where the supply enters. In each column the pins of two
tables face one band of 300 um, which holds the logic of those two lanes, and
back-to-back tables stand one halo apart. The columns are 140 um apart, which
leaves a channel of 60 um between their halos for the broadcast buses.

The symbol buffers form one column under the notch against the right edge,
between the ingress pins on the notch edge and the egress pins on the bottom
edge. The clip list lies at the top of the left leg against the notch, above
the update, projection and configuration logic.

3. Pins
=======

Each port group is placed on the edge that faces its neighbour in the chip.
Signal pins are drawn on Metal3 on vertical edges and on Metal2 on horizontal
edges. The table gives the spans as built, in um.

================================= ============================ ==========================
Group                             Edge                         Span
================================= ============================ ==========================
Ingress ``in_*``                  notch vertical edge, x 1278  y 1009.9 to 1196.4
Egress ``out_*``                  bottom                       x 1698.8 to 1729.0
``clk_core``, ``rst_n``           bottom, left of the egress   x 1103.2 to 1127.6
Test access port ``jtag_*``       left                         y 1212.9 to 1216.7
``scan_*``, ``test_mode``         left                         y 1217.7 to 1739.9
================================= ============================ ==========================

The ingress pins are set one by one in name order at a pitch of 5.04 um,
from 20 um above the foot of the notch edge. The other groups are placed
within their spans by wire length. Clock and reset sit near the middle of the
bottom edge, beside the lane array, where the clock tree and the test-mode
reset tree have the shortest reach across the L.

4. Supply
=========

4.1 Feeds
---------

Each rail enters at exactly five via arrays from the chip's TopMetal2 grid,
three along the bottom edge and two along the left edge, none at the notch.
They are the block's only supply pins, drawn on TopMetal1, and the only feeds
that the IR analysis takes. The table lists their outlines in um.

====== ================ ================== ==================
Rail   Edge             x                  y
====== ================ ================== ==================
VDD    bottom           334.4 to 340.4     11.8 to 31.8
VDD    bottom           1071.5 to 1077.5   11.8 to 31.8
VDD    bottom           1751.9 to 1757.9   11.8 to 31.8
VDD    left             9.0 to 19.0        440 to 460
VDD    left             9.0 to 19.0        1340 to 1360
VSS    bottom           353.3 to 359.3     24.8 to 44.8
VSS    bottom           1033.7 to 1039.7   24.8 to 44.8
VSS    bottom           1789.7 to 1795.7   24.8 to 44.8
VSS    left             22.0 to 32.0       440 to 460
VSS    left             22.0 to 32.0       1340 to 1360
====== ================ ================== ==================

A bottom feed lies on the foot of the TopMetal1 strap nearest a sixth, a half
or five sixths of the width, where the strap crosses the ring. A left feed
lies on the rail's TopMetal1 ring at a quarter or three quarters of the
height.

4.2 Grid
--------

The grid is drawn on Metal1, Metal5 and TopMetal1. TopMetal2 belongs to the
chip and is not drawn. The layers are listed below.

=============== ====== =========== =========== ==============================
Layer           Use    Width (um)  Pitch (um)  Extent
=============== ====== =========== =========== ==============================
Metal1          rails  0.44        3.78        every row
Metal5          straps 3.0         98.28       core, doubled over the lanes
TopMetal1       straps 6.0         75.6        core, doubled over the lanes
Metal5          ring   10.0                    horizontal sides of the L
TopMetal1       ring   10.0                    vertical sides of the L
Metal5          straps 2.0         20.0        across each SRAM
=============== ====== =========== =========== ==============================

The rails reach TopMetal1 through stacked vias. Each Metal5 strap lies on a
rail of its own net and is tied to it by one short via, so that no strap
blocks the stacked vias of the rails beside it. Over each SRAM, Metal5 straps
cross the macro's VDD!, VDDARRAY! and VSS! pins on Metal4, with two pairs over
its 39 um of periphery supply, and join the TopMetal1 straps above. The
pitches are whole numbers of rows, so that the strap pattern stays on its
rails across the core.

5. Clocks
=========

The two clocks are asynchronous to each other. Their figures are listed
below.

============ ============ ======================== ==========================
Clock        Port         Period                   Uncertainty
============ ============ ======================== ==========================
``clk_core`` ``clk_core`` 8.33 ns, 20 ns in shift  setup 0.25 ns, hold 0.05 ns
``tck``      ``jtag_tck`` 40 ns                    setup 0.25 ns, hold 0.05 ns
============ ============ ======================== ==========================

Cells and nets carry derates of 5%, early and late. Paths between the two
clocks are bounded to 8.33 ns by ``set_max_delay -ignore_clock_latency`` and
have no hold check, and ``rst_n`` is bounded in the same way.

6. Modes
========

One constraint file, ``constraints/listowel_tre.sdc``, serves every mode.
Sign-off sets ``SIGNOFF_MODE``, which selects the clock period and the case
analysis listed below. Without it the layout flow reads the functional clocks
with ``test_mode``, ``scan_en`` and the BIST-active register left free, so
that shift, test and BIST paths are repaired as well.

======== ============= ============= ============= ==============
Mode     ``clk_core``  ``test_mode`` ``scan_en``   BIST-active
======== ============= ============= ============= ==============
func     8.33 ns       0             0             0
shift    20 ns         1             free          free
capture  8.33 ns       1             0             free
mbist    8.33 ns       0             0             1
======== ============= ============= ============= ==============

The BIST-active value is held at the output of the register that drives every
wrapper's BIST enable.

The port budgets count from the mean clock arrival at the registers. They are
listed below in ns, and every port has a least delay of 0.

============================================= ========== ===========================
Ports                                         Clock      Budget
============================================= ========== ===========================
``in_valid``, ``in_cfg``, ``in_last``,        clk_core   input 3.3
``in_data``, ``in_port``, ``out_ready``
``out_valid``, ``out_last``, ``out_data``,    clk_core   output 4.2
``out_port``, ``in_ready``
``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``,  tck        16, 40% of the period
``jtag_tdo``
``scan_in[6:0]``, ``scan_out[6:0]``,          clk_core   16 in shift, else 40% of
``scan_en``                                              the period
``test_mode``                                 clk_core   40% of the period
``scan_in[7]``, ``scan_out[7]``               tck        16
``rst_n``                                     clk_core   bounded to 8.33
============================================= ========== ===========================

Inputs are driven by ``sg13g2_buf_4`` and the clock ports by
``sg13g2_buf_8``. Every output drives 20 fF.

7. Scan
=======

After the floorplan and before the power grid, every flop is rebuilt as its
scan twin under the same name (``sg13g2_dfrbpq_1`` as ``sg13g2_sdfrbpq_1``,
and so on), with SE on ``scan_en``. The chains are stitched after the first
global placement, in a later step. Until then each SD pin is looped back from
the flop's own Q, so that every flop holds its value in shift and no input
floats, and ``scan_out`` stays tied low as in the RTL.

8. Results at placement
=======================

The placed design is timed at the slow corner (1.08 V, 125 C) with the
derates and uncertainties above, ideal clocks and wires estimated from the
placement (``make check-constraints``). The results are listed below.

========== ============ ============ ============ ============
Mode       Setup WNS    Setup TNS    Hold WNS     Hold TNS
========== ============ ============ ============ ============
flow       +0.718 ns    0            -0.506 ns    -58.4 ns
func       +0.718 ns    0            -0.506 ns    -58.4 ns
shift      -9.485 ns    -705.2 ns    -0.506 ns    -58.4 ns
capture    +0.718 ns    0            -0.506 ns    -58.4 ns
mbist      +0.718 ns    0            -0.506 ns    -58.4 ns
========== ============ ============ ============ ============

The hold misses are the SRAMs' input pins, whose hold time of 0.76 ns at the
slow corner exceeds a register's clock-to-output. Hold is repaired after the
clock tree.

The shift misses are the SE pins of the 76 flops on tck. In shift,
``scan_en`` arrives 16 ns after ``clk_core``, and its paths to the tck flops
are a crossing, bounded to 8.33 ns. No delay on the one port meets both
bounds, so the tck chain needs a scan clock or an enable of its own.
