.. ============================================================================
.. integration.rst    Integration notes for the chip top
.. ============================================================================

===============================
Listowel-TRE integration notes
===============================

Listowel-TRE is one hardened block, ``listowel_tre``, placed beside its IFFT
engine in the central-office DSP. The block is an L, and the IFFT engine
fills the notch at its upper right. The figures below are measured on the
layout that the flow builds, from placement to the routed GDS.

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
Twiddle tables of lanes 3 and 7   MX     (35.0, 1034.1)    upper leg
                                         (591.4, 1034.1)
Symbol buffer 0                   R0     (1678.1, 170.1)   egress band
Symbol buffer 1                   MX     (1678.1, 401.4)   manager band
Symbol buffer 2                   R0     (1678.1, 725.0)   manager band
Clip list                         R0     (457.9, 1697.1)   update logic
================================= ====== ================= =================

The lane array stands in two columns in the lower left corner, against the
left and bottom edges where the supply enters. In each column the pins of the
two lower tables face lane band 1, and the pins of the third face lane band 2.
Each band is 300 um high, and back-to-back tables stand one halo apart. The
columns are 140 um apart, which leaves a channel of 60 um between their halos
for the broadcast buses.

The top tables, of lanes 3 and 7, face up. Their lanes do not fit lane band 2
beside lanes 2 and 6, and the placer puts them above the top row. With the
pins facing down, the tables' buses then crossed the row through the channel
and overflowed global routing there. Facing up, every table has its lane on
its pin edge.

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
Ingress ``in_*``                  notch vertical edge, x 1278  y 1009.9 to 1196.6
Egress ``out_*``                  bottom                       x 1698.6 to 1733.4
``clk_core``, ``rst_n``           bottom, left of the egress   x 1126.5 to 1127.6
Test access port ``jtag_*``       left                         y 1215.0 to 1219.4
``scan_*``, ``test_mode``         left                         y 1213.3 to 1739.3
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
Metal5          straps 2.4         98.28       core, doubled over the lanes
TopMetal1       straps 6.0         75.6        core, doubled over the lanes
Metal5          ring   10.0                    horizontal sides of the L
TopMetal1       ring   10.0                    vertical sides of the L
Metal5          straps 2.0         20.0        across each SRAM
=============== ====== =========== =========== ==============================

The rails reach TopMetal1 through stacked vias of at most four columns, so
that the stacks under each TopMetal1 strap leave most vertical routing tracks
free. Each Metal5 strap runs half a row off the rails, between a VDD and a
VSS rail, so that every rail gets its stack at each TopMetal1 strap that it
crosses. A strap laid over a rail left that rail tied to the grid at one point
only (runs/r05_power_grid.rst). Over each SRAM, Metal5 straps cross the macro's VDD!, VDDARRAY! and VSS! pins
on Metal4, with two pairs over its 39 um of periphery supply, and join the
TopMetal1 straps above. The pitches are whole numbers of rows, so that the
strap pattern keeps its place between the rails across the core.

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

The TAP takes its clock through a clock multiplexer, ``u_tap_clock``, which
``test_mode`` switches from ``tck`` in the functional and BIST modes to
``clk_core`` in scan shift and capture, so that chain 7 shifts on the core
tree. The layout flow holds the multiplexer on ``tck``.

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
``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``,  TAP clock  40% of the period
``jtag_tdo``
``scan_in[6:0]``, ``scan_out[6:0]``,          clk_core   16 in shift, else 40% of
``scan_en``                                              the period
``test_mode``                                 clk_core   40% of the period
``scan_in[7]``, ``scan_out[7]``               TAP clock  16, in capture 40% of the
                                                         period
``rst_n``                                     clk_core   bounded to 8.33
============================================= ========== ===========================

The TAP clock is ``tck`` in the functional and BIST modes and ``clk_core``
in shift and capture. On ``clk_core``, ``jtag_tdo`` and ``scan_out[7]`` count
from the falling edge, on which the TDO flop changes. Inputs are driven by
``sg13g2_buf_4`` and the clock ports by ``sg13g2_buf_8``. Every output drives
20 fF.

7. Scan
=======

After the floorplan and before the power grid, every flop is rebuilt as its
scan twin under the same name (``sg13g2_dfrbpq_1`` as ``sg13g2_sdfrbpq_1``,
and so on), with SE on ``scan_en``. Until the chains are stitched, each SD pin
is looped back from the flop's own Q.

The chains are stitched by location after global placement, and the flow
writes their order to ``scan_chains.txt`` beside its results. Each line of
that file gives the chain, the position from ``scan_in`` (0 first), the
active clock edge and the instance. The chains are listed below.

===== ======= ========================== ========================================
Chain Flops   Flops of                   Order
===== ======= ========================== ========================================
0-6   861-862 all but the TAP            one horizontal strip each, out along its
                                         lower half and back along its upper half
7     76      the TAP (``u_tap``)        by location, the TDO flop last
===== ======= ========================== ========================================

The seven strips hold equal counts of flops, and the strip nearest each
``scan_in`` pin goes to that chain, so every chain starts and ends on the
side of the test pins. The TDO flop changes on the falling edge and ends
chain 7, so the chain needs no lockup latch. No chain ends on a flop of a
synchronizer. Each ``scan_in`` pin drives its chain through a buffer, and
the last flop of each chain drives its ``scan_out`` pin through a buffer in
place of the RTL's tie cell.

``scan_en`` enters through two branches. One feeds the SE pins of all 6,108
flops through a buffer tree of 1,101 cells and 16 levels. The other feeds
the test enables of the 15 clock gates directly from the port, since the
gates take their clock about 1.2 ns ahead of the registers and miss setup in
shift behind the deep tree.

8. Clock tree
=============

The clock tree is built for ``clk_core`` from its port near the middle of
the bottom edge. It takes in the TAP's flops below the clock multiplexer, so
the same branch serves the TAP on either clock, and ``jtag_tck`` reaches the
multiplexer through one buffer. The settings are listed below.

========================= ============ ==========================================
Setting                   Value        Reason
========================= ============ ==========================================
Sinks per leaf            7            one below the kit's fanout limit of 8, for
                                       a macro clock pin
Distance between buffers  160 um       above the tree builder's least, 40 rows
Skew bound                0.3 ns       half the 0.6 ns limit, the rest for routing
Hold margin               0.1 ns       hold into the SRAMs' input pins
========================= ============ ==========================================

The SRAMs' clock pins are taken off before the tree is built, since the tree
builder would give them a short branch of their own about 2 ns ahead of the
registers. Each is then joined to the nearest leaf below its own clock or
clock gate that still has room, so every macro is clocked like the registers
beside it. After the tree the constraints are read again with
``clock_tree_built`` set, so the port budgets count from the built tree's
mean arrival, and setup and hold are repaired at both corners.

The tree of the routed layout is summarized below, at the slow corner
(1.08 V, 125 C) unless noted.

=================================== ================
Figure                              Value
=================================== ================
Tree cells of ``clk_core``          1,803
Levels from port to register        30 to 38
Mean arrival, slow and fast         2.72 ns, 1.18 ns
Skew over registers and macros      0.24 ns
Skew at the port registers          0.14 ns
Largest clock slew, typical corner  89 ps
=================================== ================

9. Routing and fill
===================

The routing tracks follow the cell grid, 0.48 um in x and 0.42 um in y on
Metal1 to Metal5. Global routing keeps the share of each layer's capacity
listed below for pin access and the detailed router.

========== ================ ============================================
Layers     Capacity held    Reason
========== ================ ============================================
Metal2     50%              pin access, vertical wires past the tables
Metal3     50%              pin access, long horizontal wires
Metal4     10%              vertical tracks closed under TopMetal1 straps
Metal5     10%
========== ================ ============================================

Antennas are repaired on the global routes with a margin of 30% below the
allowed ratios, and again after detailed routing. Fill is plain
``sg13g2_fill_1`` to ``sg13g2_fill_8`` with no decap cells, because the
decap cells break the Metal1 spacing rule M1.b. The GDS carries each signal
and supply pin on the pin datatype (2) over drawn metal on datatype 0, with
its label on datatype 25.

The router's own check marks the 38 ingress pins, which touch the notch edge
that it counts as an obstruction. Those markers stand at the die outline,
where no wire passes. OpenROAD's checker on the final DEF finds none there.

10. Results
===========

The final layout is written to ``build/flow/results/ihp-sg13g2/listowel_tre/base/``
as ``6_final.odb``, ``6_final.def``, ``6_final.gds``, ``6_final.v`` and
``6_final.spef``. Every earlier stage keeps its database and a DEF there
(``3_place``, ``4_cts``, ``5_1_grt``, ``5_route``), so the flow restarts from
the stage whose scripts changed.

The results of each stage are listed below (``make stage-report``). Timing
uses the derates and uncertainties above, ideal clocks at placement, wires
estimated from placement and global routes, and extracted wires after
detailed routing. Slacks are in ns, worst slack with total negative slack
after the slash.

========= ============ ============ ============ ============ ======== ======== ======== ======= ======
Stage     Setup slow   Hold slow    Setup fast   Hold fast    Cells    Area um2 Overflow Markers Time s
========= ============ ============ ============ ============ ======== ======== ======== ======= ======
3_place   +0.781 / 0   -0.446 / -58 +3.042 / 0   -0.193 / -26 52,510   808,281                   14
4_cts     +0.468 / 0   +0.208 / 0   +2.962 / 0   +0.100 / 0   54,548   837,329                   17
5_1_grt   +0.532 / 0   +0.234 / 0   +3.037 / 0   +0.100 / 0   55,311   843,549  0                12
5_route   +0.531 / 0   +0.191 / 0   +3.152 / 0   +0.064 / 0   55,311   843,549           38      4
6_final   +0.531 / 0   +0.191 / 0   +3.152 / 0   +0.064 / 0   55,311   843,549           38      10
========= ============ ============ ============ ============ ======== ======== ======== ======= ======

Cells and area count standard cells without fill and macros. Overflow is
that of global routing over the capacity held above, in tracks. Markers are
those of the router's check, all of them at the notch edge (section 9). The
hold misses at placement are the SRAMs' input pins, whose hold time of
0.76 ns at the slow corner exceeds a register's clock-to-output, and are
repaired after the tree. The routed block has 2.79 m of wire and 407,556
vias.

The sign-off command's timing of the routed layout in every mode is listed
below, with its own extraction at each corner.

======== ============ ============ ============ ============
Mode     Setup slow   Setup fast   Hold slow    Hold fast
======== ============ ============ ============ ============
func     +0.501       +3.341       +0.196       +0.051
shift    +0.434       +2.359       +0.151       +0.027
capture  +0.501       +2.821       +0.151       +0.027
mbist    +0.501       +3.341       +0.196       +0.051
======== ============ ============ ============ ============

The electrical checks (slew, capacitance, fanout and a buffer at every port
that switches) and the clock checks pass in that run.
