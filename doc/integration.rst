.. ============================================================================
.. integration.rst    Integration notes for the chip top
.. ============================================================================

==============================
Listowel-TRE Integration Notes
==============================

1. Design
=========

Listowel-TRE is one hardened block, ``listowel_tre``, that lowers the crest
factor of four ADSL2+ transmit ports. The central-office DSP places four of
these blocks, each beside its own IFFT engine, which fills a notch at the
block's upper right. Samples arrive from the IFFT on the ingress stream at
the notch edge and leave on the egress stream at the bottom edge, toward the
interpolation filters. The function is given in the Listowel-TRE
Specification and the ports and registers in the Listowel-TRE Interface.
These notes give what the chip top needs to place, supply, time and test
the block.

Release 1.4 adds a derivative of the same engine with six MAC lanes,
``listowel_tre_6lane``, hardened as a block of its own for chips that run
two iterations a symbol. It sits beside the same IFFT engine and has the
same ports, but it is 193 um narrower and holds ten macros. Section 8.8
gives what differs, and the rest of these notes describe the eight-lane
block. Release 1.5 adds spare cells to both blocks (section 8.9) and hands
off the derivative as its metal revision (section 8.10). Release 1.7 adds
decap cells (section 4.6), and release 1.7.1 repairs the BIST handshake
with new layouts of both blocks (section 8.13).

``make views`` writes the hand-off views to ``build/views/listowel_tre/``
from the final layout and the sign-off run's extraction, and
``make views-readback`` reads them back as the chip top would (section 7).
The views are listed below.

============================== ==============================================
File                           Content
============================== ==============================================
``listowel_tre.gds``           Layout. Every pin is drawn on the pin datatype
                               (2) over drawn metal, with its label on
                               datatype 25.
``listowel_tre.lef``           Abstract, clipped to the L
``listowel_tre.v``             Routed netlist with the scan chains stitched
``listowel_tre_CORNER.lib``    Timing view of one corner, functional mode
``listowel_tre_CORNER.spef``   Parasitics of one corner from the sign-off
                               extraction
``constraints/*.sdc``          Constraints of the block in every mode
============================== ==============================================

Figures marked with a run name come from that run. The views that these
notes describe are those of release 1.7.1, built by run r49, ``make
signoff`` on a clean checkout of commit 9119438; run r50 built the same
layouts from commit 70e6cc3 and signed them off. Release 1.7.1 lays out both
blocks again from synthesis, with the pins, outline, macros and grid of
release 1.3, and the eight-lane block is timed at both speed grades
(sections 8.6 and 8.13).

2. Outline
==========

The die is an L whose notch takes the upper right 40% of the width and 45%
of the height. Its extent is listed below in um, with the corners of the
die counter-clockwise from the origin.

========== ====================================================================
Shape      Extent
========== ====================================================================
Die        corners (0, 0), (2130, 0), (2130, 990), (1278, 990), (1278, 1800)
           and (0, 1800)
Notch      852 x 810 um, from the corner (1278, 990) to (2130, 1800)
Core       35 um inside every edge of the die, which leaves room for the rings
========== ====================================================================

The abstract is a block of 2,130 x 1,800 um whose L is drawn as a polygon on
the OVERLAP layer. Its obstructions cover Metal1 to TopMetal1 inside the L
and nothing in the notch, so the IFFT engine may abut both notch edges. The
abstract holds nothing on TopMetal2. The views were read back as drawn (R0)
only.

3. Pins
=======

Each port group is placed on the edge that faces its neighbour in the
chip. Signal pins are drawn on Metal2 on the horizontal edges and on Metal3
on the vertical edges. The groups are listed below.

=============================== ================================= =======
Group                           Edge                              Layer
=============================== ================================= =======
Ingress ``in_*``                notch, lower part                 Metal3
Egress ``out_*``                bottom, under the symbol buffers  Metal2
``clk_core``, ``rst_n``         bottom, left of the egress group  Metal2
Test access port ``jtag_*``     left, above the lane array        Metal3
``scan_*``, ``test_mode``       left, above the lane array        Metal3
=============================== ================================= =======

Note that ``out_ready`` enters at the bottom edge with the egress group and
``in_ready`` leaves at the notch with the ingress group, although each is
timed with the stream that it belongs to (section 6.3). The ingress pins
stand one by one on Metal3 tracks at a pitch of 12 tracks (5.04 um), with
the first pin centre at y = 1010.10 um, so the IFFT engine can place its
own pins opposite them.

The block's router counts the notch as an obstruction. Each ingress pin is
therefore drawn one full Metal3 spacing (0.21 um) inside the notch edge, and
the router of run r14 ended with no markers (run r09 gives the cause and the
fix). The IFFT engine's shapes along the notch edge need no more than the
kit's normal spacing to these pins.

Every signal pin of the abstract carries the antenna areas of the block's
own wiring and gates, so the chip's antenna check and repair count what
lies inside the block.

The table below is written by ``scripts/pin_table.py`` from the abstract
(``python3 scripts/pin_table.py build/views/listowel_tre/listowel_tre.lef
doc/integration.rst --run NAME``), and only the generator should change it.

.. begin generated pin table
.. Generated by scripts/pin_table.py from listowel_tre.lef of run r26. Not edited by hand.

The 100 signal pins of the abstract of run r26 are listed below, edge by
edge and in order along each edge. Positions are the centres of the pin
shapes in um. The shapes measure 0.20 x 0.72 um on Metal2 and 0.72 x 0.20 um
on Metal3.

================ ====== ====== ====== ======= =======
Pin              Dir    Edge   Layer  x       y
================ ====== ====== ====== ======= =======
``clk_core``     input  bottom Metal2 1126.56 0.36
``rst_n``        input  bottom Metal2 1127.52 0.36
``out_port[0]``  output bottom Metal2 1698.72 0.36
``out_port[1]``  output bottom Metal2 1699.68 0.36
``out_last``     output bottom Metal2 1700.64 0.36
``out_data[4]``  output bottom Metal2 1701.60 0.36
``out_data[9]``  output bottom Metal2 1702.56 0.36
``out_data[15]`` output bottom Metal2 1703.52 0.36
``out_data[10]`` output bottom Metal2 1704.48 0.36
``out_ready``    input  bottom Metal2 1705.44 0.36
``out_valid``    output bottom Metal2 1706.40 0.36
``out_data[8]``  output bottom Metal2 1707.36 0.36
``out_data[7]``  output bottom Metal2 1708.32 0.36
``out_data[6]``  output bottom Metal2 1709.28 0.36
``out_data[25]`` output bottom Metal2 1710.24 0.36
``out_data[31]`` output bottom Metal2 1711.20 0.36
``out_data[24]`` output bottom Metal2 1712.16 0.36
``out_data[14]`` output bottom Metal2 1713.12 0.36
``out_data[26]`` output bottom Metal2 1714.08 0.36
``out_data[5]``  output bottom Metal2 1715.04 0.36
``out_data[23]`` output bottom Metal2 1716.00 0.36
``out_data[2]``  output bottom Metal2 1716.96 0.36
``out_data[19]`` output bottom Metal2 1717.92 0.36
``out_data[3]``  output bottom Metal2 1718.88 0.36
``out_data[0]``  output bottom Metal2 1719.84 0.36
``out_data[1]``  output bottom Metal2 1720.80 0.36
``out_data[28]`` output bottom Metal2 1721.76 0.36
``out_data[16]`` output bottom Metal2 1722.72 0.36
``out_data[11]`` output bottom Metal2 1723.68 0.36
``out_data[21]`` output bottom Metal2 1724.64 0.36
``out_data[18]`` output bottom Metal2 1725.60 0.36
``out_data[30]`` output bottom Metal2 1726.56 0.36
``out_data[12]`` output bottom Metal2 1727.52 0.36
``out_data[20]`` output bottom Metal2 1728.48 0.36
``out_data[29]`` output bottom Metal2 1729.44 0.36
``out_data[13]`` output bottom Metal2 1730.40 0.36
``out_data[17]`` output bottom Metal2 1731.36 0.36
``out_data[27]`` output bottom Metal2 1732.32 0.36
``out_data[22]`` output bottom Metal2 1733.28 0.36
``in_cfg``       input  notch  Metal3 1277.43 1010.10
``in_data[0]``   input  notch  Metal3 1277.43 1015.14
``in_data[1]``   input  notch  Metal3 1277.43 1020.18
``in_data[2]``   input  notch  Metal3 1277.43 1025.22
``in_data[3]``   input  notch  Metal3 1277.43 1030.26
``in_data[4]``   input  notch  Metal3 1277.43 1035.30
``in_data[5]``   input  notch  Metal3 1277.43 1040.34
``in_data[6]``   input  notch  Metal3 1277.43 1045.38
``in_data[7]``   input  notch  Metal3 1277.43 1050.42
``in_data[8]``   input  notch  Metal3 1277.43 1055.46
``in_data[9]``   input  notch  Metal3 1277.43 1060.50
``in_data[10]``  input  notch  Metal3 1277.43 1065.54
``in_data[11]``  input  notch  Metal3 1277.43 1070.58
``in_data[12]``  input  notch  Metal3 1277.43 1075.62
``in_data[13]``  input  notch  Metal3 1277.43 1080.66
``in_data[14]``  input  notch  Metal3 1277.43 1085.70
``in_data[15]``  input  notch  Metal3 1277.43 1090.74
``in_data[16]``  input  notch  Metal3 1277.43 1095.78
``in_data[17]``  input  notch  Metal3 1277.43 1100.82
``in_data[18]``  input  notch  Metal3 1277.43 1105.86
``in_data[19]``  input  notch  Metal3 1277.43 1110.90
``in_data[20]``  input  notch  Metal3 1277.43 1115.94
``in_data[21]``  input  notch  Metal3 1277.43 1120.98
``in_data[22]``  input  notch  Metal3 1277.43 1126.02
``in_data[23]``  input  notch  Metal3 1277.43 1131.06
``in_data[24]``  input  notch  Metal3 1277.43 1136.10
``in_data[25]``  input  notch  Metal3 1277.43 1141.14
``in_data[26]``  input  notch  Metal3 1277.43 1146.18
``in_data[27]``  input  notch  Metal3 1277.43 1151.22
``in_data[28]``  input  notch  Metal3 1277.43 1156.26
``in_data[29]``  input  notch  Metal3 1277.43 1161.30
``in_data[30]``  input  notch  Metal3 1277.43 1166.34
``in_data[31]``  input  notch  Metal3 1277.43 1171.38
``in_last``      input  notch  Metal3 1277.43 1176.42
``in_port[0]``   input  notch  Metal3 1277.43 1181.46
``in_port[1]``   input  notch  Metal3 1277.43 1186.50
``in_ready``     output notch  Metal3 1277.43 1191.54
``in_valid``     input  notch  Metal3 1277.43 1196.58
``scan_out[0]``  output left   Metal3 0.36    1213.38
``scan_out[3]``  output left   Metal3 0.36    1214.22
``jtag_tck``     input  left   Metal3 0.36    1215.06
``test_mode``    input  left   Metal3 0.36    1215.90
``jtag_tdo``     output left   Metal3 0.36    1216.74
``jtag_trst_n``  input  left   Metal3 0.36    1217.58
``jtag_tms``     input  left   Metal3 0.36    1218.42
``jtag_tdi``     input  left   Metal3 0.36    1219.26
``scan_en``      input  left   Metal3 0.36    1220.10
``scan_in[6]``   input  left   Metal3 0.36    1220.94
``scan_in[5]``   input  left   Metal3 0.36    1221.78
``scan_in[4]``   input  left   Metal3 0.36    1222.62
``scan_in[3]``   input  left   Metal3 0.36    1223.46
``scan_in[7]``   input  left   Metal3 0.36    1224.30
``scan_in[2]``   input  left   Metal3 0.36    1708.14
``scan_in[1]``   input  left   Metal3 0.36    1708.98
``scan_in[0]``   input  left   Metal3 0.36    1709.82
``scan_out[7]``  output left   Metal3 0.36    1735.02
``scan_out[6]``  output left   Metal3 0.36    1735.86
``scan_out[5]``  output left   Metal3 0.36    1736.70
``scan_out[4]``  output left   Metal3 0.36    1737.54
``scan_out[2]``  output left   Metal3 0.36    1738.38
``scan_out[1]``  output left   Metal3 0.36    1739.22
================ ====== ====== ====== ======= =======

.. end generated pin table

4. Supply
=========

4.1 Feeds
---------

Each rail enters at exactly five feeds, three along the bottom edge and two
along the left edge, and none at the notch. They are the block's only supply
pins, drawn on TopMetal1, and the only sources that the IR analysis was
given. A bottom feed is the foot of the TopMetal1 strap nearest a sixth, a
half or five sixths of the width, where the strap crosses the ring. A left
feed lies on the rail's TopMetal1 ring at a quarter or three quarters of the
height.

A bottom feed follows the grid's straps, so a change of the grid can move
it. The straps beside the notch (section 4.2) moved the middle VSS feed from
x = 1,036.74 um in run r07 to 1,055.64 um in run r14 (centres), and the
chip's TopVia2 arrays must be placed from the abstract of the release.

.. begin generated feed table
.. Generated by scripts/pin_table.py from listowel_tre.lef of run r26. Not edited by hand.

The supply feeds of the abstract of run r26 are listed below, with their
outlines in um.

==== ====== ========= ================== ==================
Rail Edge   Layer     x                  y
==== ====== ========= ================== ==================
VDD  bottom TopMetal1 334.44 to 340.44   11.80 to 31.80
VDD  bottom TopMetal1 1071.54 to 1077.54 11.80 to 31.80
VDD  bottom TopMetal1 1751.94 to 1757.94 11.80 to 31.80
VDD  left   TopMetal1 9.04 to 19.04      440.00 to 460.00
VDD  left   TopMetal1 9.04 to 19.04      1340.00 to 1360.00
VSS  bottom TopMetal1 353.34 to 359.34   24.80 to 44.80
VSS  bottom TopMetal1 1052.64 to 1058.64 24.80 to 44.80
VSS  bottom TopMetal1 1789.74 to 1795.74 24.80 to 44.80
VSS  left   TopMetal1 22.04 to 32.04     440.00 to 460.00
VSS  left   TopMetal1 22.04 to 32.04     1340.00 to 1360.00
==== ====== ========= ================== ==================

.. end generated feed table

The chip's TopMetal2 grid must drop a TopVia2 array onto every one of the
ten feeds and onto nothing else in the block. An array is bounded by the
kit's rules TV2.a (cuts of 0.9 um), TV2.b (1.06 um between cuts), TV2.c
(0.5 um of TopMetal1 around each cut) and TV2.d (0.5 um of TopMetal2 around
each cut). A bottom feed of 6 x 20 um then takes 3 x 10 cuts and a left feed
of 10 x 20 um takes 5 x 10 cuts. Note that the VDD and VSS feeds at the
bottom edge overlap in height between y 24.8 and 31.8 um, so the TopMetal2
lines that reach them cannot both run along the edge at the full height of
their feeds.

4.2 Grid under TopMetal2
------------------------

The block's grid is drawn on Metal1, Metal5 and TopMetal1, and TopMetal2
belongs to the chip. The layers under the chip's TopMetal2 in the layout of
run r22, unchanged from run r14, are listed below.

=============== ====== =========== =========== ==================================
Layer           Use    Width (um)  Pitch (um)  Extent
=============== ====== =========== =========== ==================================
TopMetal1       straps 6.0         75.6        vertical over the core, doubled
                                               over the lane array and on
                                               towards the notch corner, to
                                               x = 1,172 um
TopMetal1       ring   10.0                    vertical sides of the L
Metal5          ring   10.0                    horizontal sides of the L
Metal5          straps 2.4         98.28       horizontal over the core, doubled
                                               over the lane array's height,
                                               to y = 1,238 um
Metal5          straps 2.0         20.0        across each SRAM
Metal1          rails  0.44        3.78        every row
=============== ====== =========== =========== ==================================

The second TopMetal1 set lies between the straps of the first. It covers the
lane array (run r11) and goes on past its right edge with two more straps of
each rail, at x = 1,055.64 to 1,169.04 um, which stop one pitch short of the
ring on the notch edge (run r12).

4.3 TopMetal2 over the block
----------------------------

The chip may route its TopMetal2 grid and its signals anywhere over the L,
since the block holds no shape on TopMetal2 or TopVia2. Where the chip's
lines run over the block, the kit's rules for TopMetal2 apply to them as
anywhere else. Rule TM2.b asks for 2 um between TopMetal2 lines, and rule
TM2.bR of the kit's DRC deck (table 5.25, TopMetal2) asks for 5 um between
two TopMetal2 lines where one of them is wider than 5 um and they run side
by side for more than 50 um. The deck runs that rule only with its
recommended rules on and its precheck set off, so the chip must run it that
way, and it applies to the chip's power straps and rings too. Plates of
TopMetal2 larger than 35 x 35 um need slits (Slt.i_TM2).

The block's timing views were extracted with nothing above TopMetal1. A
chip wire on TopMetal2 over the block adds capacitance to the block's
TopMetal1 and Metal5 shapes that the views leave out. TopMetal1 carries only
the grid in the block and covers part of its signal wiring, but the effect
on the block's timing was not measured.

4.4 Static drop
---------------

The static drop of a rail is at most 2% of the 1.20 V supply at 1.25 times
the power of the power virus, and that limit covers the block's drop and
the chip grid's drop together, since they add. The sign-off run measured
the block's own drop with ideal sources at its five feeds. Static drop is
linear in current, so the block's drop at 1.25 times the power is 1.25
times the measured drop, and the rest of the 2% is left to the chip's grid.
The share of each rail at 120 MHz is listed below, from the IR check of run
r49 on the typical corner (1.20 V, 25 C) at the virus power of 72.23 mW.
That check ran on the layout with spares before its decap cells were
placed, on the same grid (below). The 140 MHz grade's figures are in
section 8.6.

=================================== ======== ========= ======== =========
Figure                              VDD (%)  VDD (mV)  VSS (%)  VSS (mV)
=================================== ======== ========= ======== =========
Block drop at the virus power       0.655    7.86      0.590    7.08
Block drop at 1.25 times the power  0.818    9.8       0.737    8.8
Limit at 1.25 times the power       2.000    24.0      2.000    24.0
Left to the chip's grid             1.182    14.2      1.263    15.2
=================================== ======== ========= ======== =========

Each rail carries 60.2 mA at the virus power, the 72.23 mW of the typical
corner over its 1.20 V supply, and 75.2 mA at 1.25 times that power.

The chip's grid must therefore keep the drop from its supply to every VDD
feed within 14.2 mV, and to every VSS feed within 15.2 mV, while the block
draws 75.2 mA. That is the drop of an effective 0.19 ohm on VDD and 0.20 ohm
on VSS, from the chip's supply to the five feeds of the rail taken
together. Section 4.5 gives how the current divides between the feeds.

The worst drop inside the block lies on VDD at (806.4, 1213.8) um and on VSS
at (781.7, 778.3) um (run r49).

The decap cells change no wire of the grid, and their leakage adds 0.07%
to the virus power (72.28 mW), so the budget above stands. The sign-off's
static analysis of the layout with decap cells reads the block's drop a
little lower (7.74 mV on VDD and 6.89 mV on VSS at 120 MHz, run r49),
because it joins each decap cell's supply pin shapes at one node and so
carries part of the rail current through the cells. The metal of the rail
is the same, so the chip keeps the figures above.

``make ir-map`` draws the drop of each rail from the sign-off run's own
files, with the feeds marked and a scale in mV and in percent of the supply
that the IR check used. It reads that supply and corner from the run and
stops if it cannot find them. The pictures of run r49 are kept in
``doc/images/`` as ``listowel_tre_ir_VDD.png`` and ``listowel_tre_ir_VSS.png``,
and those of the 140 MHz grade as ``listowel_tre_140_ir_VDD.png`` and
``listowel_tre_140_ir_VSS.png``.

4.5 Feed currents and current density
-------------------------------------

The grid of every configuration is judged for current density by the
block's own check (Listowel-TRE Specification, section 15), at 1.25 times
the virus power, against the maximum average currents of SG13G2 Process
Specification, Rev. 1.2, section 2.15, for 11 years at 105 C. At 140 MHz
the worst wire of the eight-lane block, a Metal5 strap of VSS beside the
upper left feed, carries 47.7% of its limit and the worst via array, a
TopVia1 array beside a feed, 25.8% (run r49, on the layout without its
decap cells as in section 4.4). The check also gives the current that
leaves each feed.

The feed currents below hold only when every feed of a rail sits at one
potential, as they did in the analysis. A chip grid that feeds one pin
through more resistance than another moves current to the others. The
TopVia2 array on each feed pin is the chip's, and it must be sized from the
drop left to the chip's grid (section 4.4, section 8.6 at 140 MHz and
section 8.8 for the derivative), at 2.2 ohm a cut by the kit's technology
LEF. The fewest cuts that the kit's 10 mA per cut allows are only a floor.
At the worst VDD feed at 120 MHz they are three cuts, which drop 15.5 mV,
more than the 14.2 mV that is left to the chip's whole grid. A full array
on the pin (0.9 um cuts at 1.96 um pitch, 0.5 um enclosure) drops a tenth
of the budget or less. The table below gives both for every feed, with
the drop left to the chip's grid of each rail. It is written by
``make feed-table`` (``scripts/feed_table.py``) from the check's reports.

.. begin generated feed currents

.. Generated by scripts/feed_table.py from the current-density reports of run r49. Not edited by hand.

==========================  ====  =========  ===============  ===========  ==========  =========  ===========  =========
Configuration               Rail  Left (mV)  Pin centre (um)  mA at 1.25x  Floor cuts  Drop (mV)  Cuts on pin  Drop (mV)
==========================  ====  =========  ===============  ===========  ==========  =========  ===========  =========
``listowel_tre``            VDD   14.3       (337.44, 21.8)   19.13        2           21.0       30           1.40
                                             (1074.54, 21.8)  21.23        3           15.6       30           1.56
                                             (1754.94, 21.8)  8.13         1           17.9       30           0.60
                                             (14.04, 450.0)   11.17        2           12.3       50           0.49
                                             (14.04, 1350.0)  15.58        2           17.1       50           0.69
                            VSS   15.4       (356.34, 34.8)   18.20        2           20.0       30           1.34
                                             (1055.64, 34.8)  19.91        2           21.9       30           1.46
                                             (1792.74, 34.8)  7.92         1           17.4       30           0.58
                                             (27.04, 450.0)   12.47        2           13.7       50           0.55
                                             (27.04, 1350.0)  16.74        2           18.4       50           0.74
``listowel_tre_140``        VDD   12.7       (337.44, 21.8)   22.32        3           16.4       30           1.64
                                             (1074.54, 21.8)  24.76        3           18.2       30           1.82
                                             (1754.94, 21.8)  9.48         1           20.9       30           0.70
                                             (14.04, 450.0)   13.03        2           14.3       50           0.57
                                             (14.04, 1350.0)  18.18        2           20.0       50           0.80
                            VSS   14.0       (356.34, 34.8)   21.24        3           15.6       30           1.56
                                             (1055.64, 34.8)  23.22        3           17.0       30           1.70
                                             (1792.74, 34.8)  9.23         1           20.3       30           0.68
                                             (27.04, 450.0)   14.55        2           16.0       50           0.64
                                             (27.04, 1350.0)  19.52        2           21.5       50           0.86
``listowel_tre_6lane``      VDD   17.1       (318.54, 21.8)   13.69        2           15.1       30           1.00
                                             (942.24, 21.8)   19.75        2           21.7       30           1.45
                                             (1603.74, 21.8)  6.24         1           13.7       30           0.46
                                             (14.04, 450.0)   9.07         1           20.0       50           0.40
                                             (14.04, 1350.0)  11.53        2           12.7       50           0.51
                            VSS   18.3       (299.64, 34.8)   12.93        2           14.2       30           0.95
                                             (961.14, 34.8)   18.60        2           20.5       30           1.36
                                             (1641.54, 34.8)  5.94         1           13.1       30           0.44
                                             (27.04, 450.0)   10.73        2           11.8       50           0.47
                                             (27.04, 1350.0)  12.07        2           13.3       50           0.53
``listowel_tre_6lane-eco``  VDD   17.1       (318.54, 21.8)   13.71        2           15.1       30           1.01
                                             (942.24, 21.8)   19.79        2           21.8       30           1.45
                                             (1603.74, 21.8)  6.32         1           13.9       30           0.46
                                             (14.04, 450.0)   9.08         1           20.0       50           0.40
                                             (14.04, 1350.0)  11.55        2           12.7       50           0.51
                            VSS   18.3       (299.64, 34.8)   12.95        2           14.2       30           0.95
                                             (961.14, 34.8)   18.65        2           20.5       30           1.37
                                             (1641.54, 34.8)  6.02         1           13.2       30           0.44
                                             (27.04, 450.0)   10.75        2           11.8       50           0.47
                                             (27.04, 1350.0)  12.10        2           13.3       50           0.53
==========================  ====  =========  ===============  ===========  ==========  =========  ===========  =========

.. end generated feed currents

The table is written from the sign-off's static analysis of the layouts
with decap cells (run r49), whose feed currents and drop differ from those
of the same grids without decap cells by the cells' supply pins (design
review R33). Section 4.4 takes the drop budget from the analysis without
decap cells, which leaves the chip 0.1 to 0.4 mV less than the "Left"
column here; the table was not written again from that analysis.

The kit's figures are for 105 C, and the block's slow timing corner is
125 C. The limits fall with temperature, so the chip must derate them for
its own mission profile, by the kit's process specification. The block's
worst element stands at about half of its limit at 140 MHz, so a derating
that halves the limits would bring it to its limit. The chip's own checks
must cover its TopMetal2 grid and the TopVia2 arrays, and the current
density of signal nets, which the block does not judge because the kit
gives no RMS or peak limits.

4.6 Decoupling and supply current
---------------------------------

Release 1.7 places decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``)
on the free sites of both blocks, and the metal revision keeps the
derivative's. Their capacitance was measured in ngspice from the kit's
cell netlists and models (Listowel-TRE Specification, section 16.5). The
capacitance and leakage are those of the models' quasi-static mode, which
stays inside the oxide of the drawn gate, and the series resistance is
that of the RF mode. The slow and fast figures are measured at 1.2 V. The
incidental capacitance of the logic, the macros and the grid is not
measured, so the decap figure is a floor on the block's decoupling.

The switched capacitance is the internal and switching power of the
sign-off's power by instance over the square of the 1.2 V supply and the
clk_core frequency, so both grades of the eight-lane block switch about
0.418 nF a cycle. The maps divide the die into equal tiles of about
200 um. A cell counts on the tile that holds its centre, and a macro is
shared out by its area on each tile. Tiles that hold no row are left blank.
Over the lane tables the ratio falls well below 1, because each table
switches about 0.018 nF a cycle and its 40 um halo holds no row. Those
tiles are the block's weakest decoupling, and the chip's own decoupling
and package carry them.

The grid resistance of a rail is the current-weighted mean drop at the
loads over the rail's current, which is the resistance that dissipates the
grid's own loss at that current. A feed's resistance is that mean drop over
the feed's own current, so the feeds in parallel give the grid resistance
and share the current as in the static analysis, with every feed of a rail
at one potential. These figures hold for the virus's spread of load
current only. They come from the sign-off's static analysis of the
layouts with decap cells (run r49), which carries part of the rail current
through the cells' supply pins (section 4.4). On the same grid without
decap cells the same analysis reads the worst drop 1.5% higher in the
eight-lane block and 6% higher in the derivative.

.. begin generated decap tiles

.. Generated by scripts/decap_tiles.py from the decap layouts and the sign-off runs of r49. Not edited by hand.

The decap cells and the capacitance that the virus switches per cycle are
listed below for each configuration. The cells' capacitance and leakage are
those of the quasi-static fit and their series resistance is that of the RF
fit, with all cells in parallel, at the typical corner unless a corner is
named.

==========================  ===========  ==========  =============  ==========================  =============  =====
Configuration               Decap cells  Decap (nF)  Series (mohm)  Leakage typ/slow/fast (uW)  Switched (nF)  Ratio
==========================  ===========  ==========  =============  ==========================  =============  =====
``listowel_tre``            67,951       2.257       3.28           50.9/25.0/104.8             0.418          5.40
``listowel_tre_140``        67,951       2.257       3.28           50.9/25.0/104.8             0.418          5.40
``listowel_tre_6lane``      64,899       2.170       3.41           49.0/24.1/100.8             0.335          6.48
``listowel_tre_6lane-eco``  64,899       2.170       3.41           49.0/24.1/100.8             0.336          6.46
==========================  ===========  ==========  =============  ==========================  =============  =====

The resistance of each feed into the grid is listed below with the feed's
current at the virus power, the current-weighted mean drop at the loads and
the worst drop.

==========================  ====  ==============  ===============  ==========  ===============  ============  ==========
Configuration               Rail  Mean drop (mV)  Worst drop (mV)  Grid (ohm)  Pin centre (um)  Current (mA)  Feed (ohm)
==========================  ====  ==============  ===============  ==========  ===============  ============  ==========
``listowel_tre``            VDD   5.65            7.74             0.0938      (337.44, 21.8)   15.31         0.369
                                                                               (1074.54, 21.8)  16.98         0.332
                                                                               (1754.94, 21.8)  6.51          0.868
                                                                               (14.04, 450.0)   8.93          0.632
                                                                               (14.04, 1350.0)  12.47         0.453
                            VSS   4.95            6.89             0.0823      (356.34, 34.8)   14.56         0.340
                                                                               (1055.64, 34.8)  15.93         0.311
                                                                               (1792.74, 34.8)  6.33          0.782
                                                                               (27.04, 450.0)   9.98          0.496
                                                                               (27.04, 1350.0)  13.39         0.370
``listowel_tre_140``        VDD   6.58            9.03             0.0938      (337.44, 21.8)   17.85         0.369
                                                                               (1074.54, 21.8)  19.81         0.332
                                                                               (1754.94, 21.8)  7.59          0.868
                                                                               (14.04, 450.0)   10.42         0.632
                                                                               (14.04, 1350.0)  14.54         0.453
                            VSS   5.77            8.03             0.0822      (356.34, 34.8)   16.99         0.340
                                                                               (1055.64, 34.8)  18.58         0.311
                                                                               (1792.74, 34.8)  7.39          0.782
                                                                               (27.04, 450.0)   11.64         0.496
                                                                               (27.04, 1350.0)  15.62         0.370
``listowel_tre_6lane``      VDD   3.73            5.49             0.0774      (318.54, 21.8)   10.95         0.341
                                                                               (942.24, 21.8)   15.80         0.236
                                                                               (1603.74, 21.8)  5.00          0.747
                                                                               (14.04, 450.0)   7.26          0.514
                                                                               (14.04, 1350.0)  9.22          0.405
                            VSS   3.29            4.58             0.0683      (299.64, 34.8)   10.34         0.318
                                                                               (961.14, 34.8)   14.88         0.221
                                                                               (1641.54, 34.8)  4.75          0.693
                                                                               (27.04, 450.0)   8.59          0.383
                                                                               (27.04, 1350.0)  9.66          0.341
``listowel_tre_6lane-eco``  VDD   3.74            5.51             0.0774      (318.54, 21.8)   10.96         0.341
                                                                               (942.24, 21.8)   15.83         0.236
                                                                               (1603.74, 21.8)  5.06          0.740
                                                                               (14.04, 450.0)   7.27          0.515
                                                                               (14.04, 1350.0)  9.24          0.405
                            VSS   3.30            4.59             0.0682      (299.64, 34.8)   10.36         0.319
                                                                               (961.14, 34.8)   14.92         0.221
                                                                               (1641.54, 34.8)  4.81          0.685
                                                                               (27.04, 450.0)   8.60          0.384
                                                                               (27.04, 1350.0)  9.68          0.341
==========================  ====  ==============  ===============  ==========  ===============  ============  ==========

The decap capacitance of ``listowel_tre`` on tiles of 193.6 x 200.0 um is
mapped below in nF, with north at the top and the lower left corner of each
tile in um. Tiles that hold no row are blank.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
y     0      194    387    581    775    968    1162   1355   1549   1743   1936
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
1600  0.071  0.083  0.021  0.011  0.013  0.023  0.009
1400  0.063  0.052  0.039  0.038  0.035  0.040  0.033
1200  0.032  0.041  0.037  0.042  0.046  0.048  0.015
1000  0.000  0.000  0.010  0.001  0.000  0.021  0.017
800   0.033  0.042  0.038  0.043  0.042  0.051  0.033  0.032  0.026
600   0.005  0.005  0.021  0.005  0.005  0.051  0.037  0.042  0.036  0.016  0.013
400   0.001  0.003  0.017  0.002  0.002  0.025  0.040  0.040  0.025
200   0.045  0.046  0.043  0.039  0.050  0.038  0.046  0.043  0.036
0                   0.026                0.046  0.064  0.044  0.040  0.045  0.036
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The ratio of decap capacitance to switched capacitance of ``listowel_tre``
on tiles of 193.6 x 200.0 um is mapped below, with north at the top and the
lower left corner of each tile in um. Tiles that hold no row are blank. A
ratio above 100 is shown as >100.

====  ====  ====  ====  ===  ====  ====  ====  ====  ====  ====  ====
y     0     194   387   581  775   968   1162  1355  1549  1743  1936
====  ====  ====  ====  ===  ====  ====  ====  ====  ====  ====  ====
1600  >100  >100  11.6  4.3  5.4   11.7  9.8
1400  30.1  6.4   5.5   8.0  10.8  15.3  76.7
1200  3.9   3.8   3.4   3.9  5.2   7.5   55.3
1000  0.0   0.0   1.7   0.1  0.0   5.1   11.7
800   4.7   4.9   4.3   4.6  6.0   7.9   5.2   8.8   13.2
600   0.6   0.5   3.2   0.5  0.4   15.4  9.1   8.0   24.8  10.2  10.2
400   0.2   0.4   2.8   0.2  0.2   5.9   13.4  8.6   16.8
200   8.1   4.5   5.0   4.1  4.9   8.6   21.3  7.4   51.5
0                 9.4              21.3  44.7  18.4  75.3  61.5  50.9
====  ====  ====  ====  ===  ====  ====  ====  ====  ====  ====  ====

.. end generated decap tiles

The virus's supply current is given in windows of at most 256 clk_core
cycles over the whole run, from reset to the end of the drain
(``make current-windows``). The windows are split at the edges of the
sign-off's power window, so each lies wholly inside or outside it. The
virus is simulated on the final netlist without cell delays, and every
net's toggles are counted in each window. Each cell's internal power from
the sign-off is shared over the toggles of its signal pins, clock pins
included, and its switching power over the toggles of its outputs. A
macro's power follows its clock edges, priced by the state of its enables.
Leakage is held constant. Inside the power window the windows reproduce
the sign-off's power within 1%. Outside it they are estimates that no
other analysis confirms. The figures of run r49 at 1.2 V, as means over
the named span, are listed below.

==========================  =======  ============  =========  ========  ========  ============  ===========
Configuration               Windows  Power window  Whole run  Before    After     First inside  Peak window
==========================  =======  ============  =========  ========  ========  ============  ===========
``listowel_tre``            113      60.23 mA      57.51 mA   25.94 mA  11.05 mA  60.88 mA      65.71 mA
``listowel_tre_140``        113      70.25 mA      66.97 mA   30.08 mA  12.80 mA  71.01 mA      76.64 mA
``listowel_tre_6lane``      148      48.27 mA      46.71 mA   23.00 mA  10.85 mA  50.95 mA      56.02 mA
``listowel_tre_6lane-eco``  101      48.41 mA      46.12 mA   23.03 mA  10.89 mA  50.97 mA      54.87 mA
==========================  =======  ============  =========  ========  ========  ============  ===========

Before and after mean the spans before and after the power window, reset,
test-port reset and loading before it and the drain after it. The last
window before the power window draws 14.9, 17.4, 14.7 and 14.7 mA in the
four configurations, so the current steps by a factor of about four into
the first window inside it.

The power window's mean equals the sign-off's power in every
configuration, and the whole run's mean lies 3.2% to 4.7% below it, since
reset, loading and drain draw much less. The window tables, their reports
and a plot of each configuration are in ``build/own*/GRADE/current_windows/``.

The current steps from about 15 mA to over 50 mA at the first iteration,
and the twiddle load in the first window draws about 40 mA at 120 MHz.
Counted at each clock edge, the macros' enables give about 13% more macro
clock energy than pricing each enable on its own, as the sign-off's power
appears to do, and the windows keep the sign-off's pricing (section 9).
The data cover the virus alone. Scan shift with every clock gate open,
memory BIST with all twelve macros busy (ten at six lanes) and glitch
current are not covered. The dynamic drop depends on the package and the
chip's own decoupling, and stays the chip's analysis.

5. Metal density and fill
=========================

The blocks' free sites hold decap cells and plain filler cells, but the
blocks carry no fill shapes on any layer, and their sign-off runs leave out
the kit's density rules. In run r44 the density set of the kit's DRC deck
was run alone (``run_drc.py --density_only``) on the GDS of release 1.7's
three layouts: the eight-lane block and the six-lane derivative, both with
spare and decap cells, and the derivative's metal revision. The layouts
carry their die outline on datatype 4 of prBoundary, which the deck does
not read, so it judged each over its bounding box, 3,834,000 um2 for the
eight-lane block and 3,486,600 um2 for the derivative and its revision.
``make density`` repeats the run for the layout that BLOCK names and keeps
the deck's log and report in ``build/density/BLOCK/``. A broken density
rule is listed there and does not fail the target.

The global densities of run r44 are listed below with the rules that
failed. A window count gives the failed windows of 800 x 800 um, stepped by
400 um, for the three layouts in the order of the columns. The eight-lane
box holds 20 such windows and the derivative's 16.

============ ============ ============ ============ ============ ==========================================
Layer        Eight lanes  Six lanes    Metal        Kit's range  Rules that failed
                                       revision
============ ============ ============ ============ ============ ==========================================
Activ        25.49%       25.30%       25.30%       35% to 55%   AFil.g, AFil.g2 (8, 5, 5 windows)
GatPoly      15.79%       15.96%       15.96%       at least 15%
Metal1       26.23%       26.10%       26.10%       35% to 60%   M1.j, M1Fil.h (6, 5, 5 windows)
Metal2       10.59%       9.85%        9.85%        35% to 60%   M2.j, M2Fil.h (20, 16, 16 windows)
Metal3       12.05%       11.45%       11.45%       35% to 60%   M3.j, M3Fil.h (20, 16, 16 windows)
Metal4       12.69%       11.45%       11.45%       35% to 60%   M4.j, M4Fil.h (20, 16, 16 windows)
Metal5       13.18%       12.76%       12.76%       35% to 60%   M5.j, M5Fil.h (20, 16, 16 windows)
TopMetal1    21.88%       21.33%       21.33%       25% to 70%   TM1.c
TopMetal2    0.00%        0.00%        0.00%        25% to 70%   TM2.c
============ ============ ============ ============ ============ ==========================================

Against release 1.5's layouts (run r39), the decap cells raise Activ by
about 3 points, GatPoly by about 0.9 points, which now meets the kit's 15%
in every layout, and Metal1 by about 7 points. The metal revision differs
from the derivative only on Metal2 to Metal5, by less than 120 um2 a layer,
so its densities read the same.

The notch is empty in every layout. Its 852 x 810 um take 18.0% of the
eight-lane bounding box and 19.8% of the derivative's, from the die outline
in each DEF. Over the L alone every density is therefore 1.22 times the
figure above in the eight-lane block and 1.25 times in the derivative. Activ
(about 31%), Metal1 (about 32%) and Metal2 to Metal5 (16% at most) still
lie below the kit's minimum there, while GatPoly (about 19% to 20%) and
TopMetal1 (about 27%) reach theirs.
One window of each layout lies wholly in the notch and holds no shape of the
block.

The window rules AFil.g2 and MnFil.h ask for 25% in every window. Metal2 to
Metal5 miss it in every window of both blocks. Activ meets it in 12 of the
eight-lane windows and 11 of the derivative's, and Metal1 in 14 and 11. The
chip's fill must therefore still cover the block's area on Activ, Metal1
to TopMetal1 and its own TopMetal2, keeping the kit's
spacing from fill to the block's shapes, and the chip's density check covers
the block with the rest of the die. The fill adds capacitance that the
block's timing views do not include.

6. Clocks, modes and constraints
================================

6.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other. Their
figures are listed below.

============ ============ ========================== ===========================
Clock        Port         Period                     Uncertainty
============ ============ ========================== ===========================
clk_core     ``clk_core`` 8.33 ns (7.14 ns at the    setup 0.25 ns, hold 0.05 ns
                          140 MHz grade), 20 ns in
                          shift
tck          ``jtag_tck`` 40 ns                      setup 0.25 ns, hold 0.05 ns
============ ============ ========================== ===========================

Cells and wires carry derates of 5%, early and late. Paths between the two
clocks end in synchronizers or carry data held by a handshake, and are
bounded to one clk_core period of the grade (8.33 or 7.14 ns) without a
hold check. ``rst_n`` is bounded in the same
way. The timing modes are listed below with the case analysis that each
holds. Only the functional mode has timing views. At the 140 MHz grade
func, capture and mbist run clk_core at 7.14 ns.

======== ============ ============= ============= ============= =============
Mode     clk_core     ``test_mode`` ``scan_en``   BIST-active   Timing view
======== ============ ============= ============= ============= =============
func     8.33 ns      0             0             0             every corner
shift    20 ns        1             free          free          none
capture  8.33 ns      1             0             free          none
mbist    8.33 ns      0             0             1             none
======== ============ ============= ============= ============= =============

6.2 Constraints of each view
----------------------------

The timing views were written from the routed layout with
``constraints/listowel_tre.sdc`` in the functional mode, with the clock tree
propagated and the sign-off parasitics of the corner read. The input
drivers that the block's own timing assumes are left out, because the
chip's cells take their place. The corners are listed below.

================== ============ ========================== ========================
View               Checks       Standard cells             SRAM macros
================== ============ ========================== ========================
slow_1p08V_125C    setup, hold  slow, 1.08 V, 125 C        slow, 1.08 V, 125 C
typ_1p20V_25C      typical      typical, 1.20 V, 25 C      typical, 1.20 V, 25 C
fast_1p32V_m40C    setup, hold  fast, 1.32 V, -40 C        fast, 1.32 V, -55 C
================== ============ ========================== ========================

The fast view combines the cells at -40 C with the SRAMs at -55 C, the only
fast corner that the kit gives for them. The model writer leaves out path
exceptions given with ``-through`` or ``-to``. In the functional mode these
are the bounds between the two clocks, so a port path that crosses between
the clocks may be timed more tightly in a view than in the block's own
constraints.

To time the block's netlist with its parasitics in another mode, the chip
reads ``constraints/listowel_tre.sdc`` with the Tcl variable
``::SIGNOFF_MODE`` or the environment variable ``SIGNOFF_MODE`` set to the
mode, and ``CLK_CORE_PERIOD`` (Tcl or environment) set to 7.14 for the
140 MHz grade; without it the constraints give 8.33 ns. The views of each
grade come with a top file that sets it (section 8.6). That file sources the file ``sdc.tcl`` of the sign-off command from
``/opt/signoff``, for the command ``at_mean_arrival``, so a chip flow without
that command must supply its own. Each view must be timed in a session of
its own (section 7).

6.3 Port budgets
----------------

The block's constraints give the ports the budgets below, counted from the
mean clock arrival at the block's registers. Every port has a least delay
of 0.

============================================= ========== ===========================
Ports                                         Clock      Budget (ns)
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

The TAP clock is tck in the functional and BIST modes and clk_core in shift
and capture. On clk_core, ``scan_in[7]``, ``jtag_tdo`` and ``scan_out[7]``
count from the falling edge, on which chain 7's first and last flops take
their data.

6.4 Timing at the pins
----------------------

The read-back times each view under a small top with no wire and no
external delay, with the clock edge at the block's clock pin as the
reference. The worst figures of each group are listed below in ns, from
the views of run r26, with the outputs as a range from the earliest to the
latest. A setup or hold time is the time that the data must be stable before
or after the clock edge at the pin, and an output time is the delay from the
edge to the pin. ``jtag_tdo`` changes on the falling edge of tck. The views
of the two grades give the same figures, since the period changes no arc.

======================== ========================= =============== =============== ===============
Group                    Figure                    slow            typical         fast
======================== ========================= =============== =============== ===============
Ingress inputs (38)      setup, hold               1.307, 0.782    0.734, 0.559    0.433, 0.436
Egress outputs (37)      clock to output           1.990 to 2.295  1.296 to 1.468  0.887 to 0.995
``scan_in[6:0]``         setup, hold               -0.181, 0.844   -0.195, 0.630   -0.185, 0.484
TAP inputs (4)           setup, hold on tck        0.954, 0.402    0.555, 0.248    0.348, 0.152
``jtag_tdo``             clock to output, fall     1.764 to 1.822  1.064 to 1.104  0.681 to 0.700
``rst_n``                setup                     0.278           0.080           -0.017
clk_core                 insertion delay           1.149 to 1.662  0.792 to 1.130  0.570 to 0.813
tck                      insertion delay           0.801 to 0.898  0.502 to 0.560  0.329 to 0.367
======================== ========================= =============== =============== ===============

The TAP inputs are ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n`` and
``scan_in[7]``. ``scan_in[7]`` is taken on the falling edge of tck, and the
worst setup of the group is 0.954 ns at the slow corner. The functional mode holds ``test_mode`` low, which holds
every ``scan_out`` low through an AND gate and a port buffer of its chain,
so the scan outputs, ``scan_en`` and ``test_mode`` have no arc in the timing
views. Scan timing at the chip uses the block's netlist with its parasitics
in the shift and capture modes (section 6.2).

Every figure at the pins includes the block's own clock insertion delay, so
the hold times are long and the output times late. A chip tree that
balances the block's registers with its own reaches ``clk_core`` earlier by
that insertion delay, which takes it out of both. With ideal clocks the
timer does the same from the views' clock tree paths.

7. Read-back of the views
=========================

``make views-readback`` runs ``scripts/read_views.tcl`` in OpenROAD once a
corner. Each session reads the technology LEF and then the abstract, as the
chip's placer does, and reports the block's size, class, outline, pins by
layer and edge and obstructions by layer. It then reads the corner's timing
view, compares its ports and directions with the netlist, and lists the arcs
of every port group. Each input must have setup and hold arcs to its clock,
each output a clock-to-output arc from the right edge, ``rst_n`` a setup arc
and each clock its period, pulse width and insertion. The ports that the
functional mode holds by case analysis (``scan_en``, ``test_mode`` and every
``scan_out``) need no arc. Finally it links the
block under a small top and times every port. The read-back fails on a
missing view, corner, pin, port or arc, a pin or obstruction outside the L
or on TopMetal2, and a port that the timer cannot time.

The views must be read one corner to a session. In a trial on the views of
run r07 with the slow and fast views loaded in one session, OpenROAD's timer
took the block's
insertion delay at the fast corner from the slow view (2.66 ns in place of
1.18 ns), which moved the fast corner's figures by about 1.5 ns.

The read-back of the views of run r22 passed at all three corners. Its
lines at the slow corner were:

::

   ABSTRACT listowel_tre: class BLOCK, 2130.00 x 1800.00 um, origin 0 0
   ABSTRACT outline: L from OVERLAP, notch 852.00 x 810.00 um from corner (1278.00, 990.00)
   ABSTRACT pins: 100 signal (Metal2 39, Metal3 61), feeds VDD TopMetal1 5, VSS TopMetal1 5
   ABSTRACT sides: bottom 39, notch_side 38, left 23
   ABSTRACT obstructions: Metal1 32, Metal2 2718, Metal3 3981, Metal4 3622, Metal5 4315, TopMetal1 55
   LIBERTY slow_1p08V_125C: cell listowel_tre, 100 ports, 187 arc sets
   ARCS slow_1p08V_125C  clocks       2 ports  period, width, insertion of each clock     complete
   ARCS slow_1p08V_125C  ingress     38 ports  setup, hold, clk_core                      complete
   ARCS slow_1p08V_125C  egress      37 ports  clock to output, clk_core                  complete
   ARCS slow_1p08V_125C  scan_core    7 ports  setup, hold, clk_core                      complete
   ARCS slow_1p08V_125C  tap_in       4 ports  setup, hold, jtag_tck                      complete
   ARCS slow_1p08V_125C  tap_out      1 ports  clock to output, jtag_tck                  complete
   ARCS slow_1p08V_125C  reset        1 ports  setup, clk_core                            complete
   ARCS slow_1p08V_125C  held        10 ports  none, held by case analysis                complete
   TIMING slow_1p08V_125C  ingress     38 ports  setup 1.938 ns, hold 0.793 ns, worst of the group, at the block's pins
   PASS views readback slow_1p08V_125C: abstract, 100 ports and every required arc

It was seen to fail on an abstract without the pin ``in_cfg`` and a timing
view without the setup arc of ``in_valid``, and on the views of commit
6ebf801, whose gated scan outputs had lost their arcs before the script
counted them among the held ports.

8. Test access
==============

8.1 Resets
----------

Each reset is asserted asynchronously and must be held for the length
below. The effect of each reset alone is given in the Listowel-TRE
Interface, section 9.

=============== ============================= =======================================
Reset           Minimum length                Domain
=============== ============================= =======================================
``rst_n``       3 rising edges of clk_core    core logic, except the BIST fail flags
``jtag_trst_n`` 2 rising edges of tck         TAP controller and its registers
=============== ============================= =======================================

8.2 Start-up and memory BIST
----------------------------

The block comes out of reset with every port unconfigured and the twiddle
tables not loaded, so the chip's controller must send the configuration
packets and a twiddle load before traffic. A memory BIST runs March C- on
all twelve macros through the TAP, which the Listowel-TRE Interface gives in
section 7. The steps are the following:

1. Hold ``test_mode`` and ``scan_en`` low, assert ``rst_n`` and
   ``jtag_trst_n`` for their minimum lengths, and release them.
2. Send each port's threshold, reserved tones, iteration count and step
   limits, and one twiddle load, on the ingress stream.
3. For a BIST, write BIST_CONTROL with the request set. The request acts
   from the falling edge of ``jtag_tck`` in Update-DR, so the clock may
   stop low there while the BIST runs. The block finishes
   the frames that have started, so ``out_ready`` must drain the symbols in
   flight before March C- can start. March C- takes 5,120 accesses and a
   few cycles of set-up (Listowel-TRE Specification, section 7).
4. Read BIST_STATUS until done is 1, and keep its fail flags (symbol
   buffers, lane tables and clip list).
5. Write BIST_CONTROL with the request clear, so that done returns to 0. A
   second BIST needs the request written low and then high again.
6. After a BIST, reported or withdrawn, send a twiddle load again before any
   symbol that must be corrected. March C- overwrites the tables and marks
   them not loaded. Until the reload, every symbol of a port with reserved
   tones and an iteration count above 0 passes unchanged and sets flag 6 of
   STATUS. The port configuration survives the BIST.

8.3 Scan
--------

Every flop is a scan flop. Chains 0 to 6 hold 861 or 862 flops of clk_core
each and chain 7 holds the 78 flops of the TAP. In scan test (``test_mode``
high) the TAP runs on clk_core, so all eight chains shift on the core tree
at 50 MHz and capture at 120 MHz. ``scan_en`` must reach the block within
16 ns of the rising edge in shift, and every chain starts and ends at the
left edge.

Chain 7 starts on the five falling-edge update flops of the TAP and ends on
the falling-edge TDO flop. ``scan_in[7]`` is therefore taken, and
``scan_out[7]`` changes, on the falling edge of clk_core, and both budgets
count from that edge. The update flops take ``scan_en`` through a flop on
the rising edge, so they capture on the falling edge after the capture
edge of the other flops. The TDO flop takes ``scan_en`` and
``jtag_trst_n`` on the falling edge and can see a change of either one edge
late, so the patterns must treat its value as unknown in the cycle in which
either input changes. The release of ``jtag_trst_n`` can also reach the
update flops one falling edge late, so the patterns must load chain 7 in
full after each release.

Each chain leaves the block through an AND gate with ``test_mode`` and a
port buffer, so in mission mode (``test_mode`` low) every ``scan_out`` is
held low. Chain 7 starts behind a delay cell after the port buffer of
``scan_in[7]``. Its TAP flops take clk_core through the TAP's clock select,
later than the mean arrival that the port budget counts from, and the delay
cell keeps their hold margin.

The TAP's clock select has no glitch protection. ``test_mode`` must
therefore change only while the clocks are stopped, or the TAP must be reset
through ``jtag_trst_n`` after ``test_mode`` returns low. ``test_mode`` also
bypasses the core reset synchronizer through gates, which can glitch when
``test_mode`` and ``rst_n`` change together, so the two must not change in
the same cycle.

8.4 Changes from release 1.0
----------------------------

Release 1.1 changes only the TAP, by an ECO on the layout of release 1.0.
The sign-off's frozen check shows the pins, their order, the outline and
the TopMetal1 grid unchanged, and no cell of release 1.0 moved, so the
chip's floorplan, feeds and TopVia2 arrays stand. The chip team must
change the following:

- Views. Every view must be taken again from release 1.1: the netlist and
  GDS hold 37 new cells and lack 30 cells of release 1.0, all in the TAP,
  and the parasitics and timing views change with them.
- Constraints. ``constraints/test_access.sdc`` takes ``scan_in[7]`` on the
  falling edge of clk_core in scan test, and times the release of
  ``jtag_trst_n`` into every falling-edge flop of the TAP one falling edge
  late.
- Scan patterns. Chain 7 has 77 flops, in a new order that starts with the
  five falling-edge update flops. ``scan_in[7]`` must be applied for the
  falling edge, the update flops capture on the falling edge after the
  capture edge, and chain 7 must be loaded in full after each release of
  ``jtag_trst_n`` (section 8.3).
- Test access. The instruction register and BIST_CONTROL now take their
  new value on the falling edge of ``jtag_tck`` in Update-IR and Update-DR,
  as IEEE 1149.1 requires, so a controller written to the standard needs
  no exception for this block. The steps of section 8.2 are unchanged.

8.5 Changes from release 1.1
----------------------------

Release 1.2 is a new layout of release 1.1's design, with a clock tree
built for power (Listowel-TRE Specification, section 6.1). The RTL, the
outline, the pins and their order, the macros' places and the grid are
those of release 1.1, as the sign-off's frozen check and the project's
floorplan check show, so the chip's floorplan, feeds and TopVia2 arrays
stand. The chip team must change the following:

- Views. Every view must be taken again from release 1.2. The netlist,
  GDS and parasitics are new, since every standard cell was placed again.
- Clock insertion. The block's clk_core insertion delay falls from 2.33 to
  2.73 ns to the figures of section 6.4 at the slow corner, so a chip tree
  that balances the block against the IFFT engine must be rebalanced, and
  the pin times of section 6.4 move with it.
- Power. The block takes about 5 mW less on the virus, and the static
  drop of section 4.4 is that of release 1.2.
- Constraints and scan. ``constraints/`` is unchanged. The scan chains are
  stitched again by location, so their order is new, and chain 7 still
  starts on the five falling-edge update flops (section 8.3).

8.6 The 140 MHz grade and changes from release 1.2
--------------------------------------------------

Release 1.3 is one layout, signed off at 120 MHz and at 140 MHz. At
140 MHz, clk_core has a period of 7.14 ns in the functional, capture and
BIST modes, so that scan capture tests the grade at speed. Shift stays at
20 ns and tck at 40 ns. The ingress input delay of 3.3 ns and the egress
output delay of 4.2 ns stay absolute, and crossings and ``rst_n`` are
bounded by 7.14 ns. The RTL is release 1.2's, so every latency and order at
the ports and every cycle figure is unchanged (Listowel-TRE Interface).

``make signoff`` writes the views of each grade into a folder of its own,
build/views/listowel_tre and build/views/listowel_tre_140, as listed below.
The netlist, GDS, abstract, Liberty and SPEF are the same layout's in both.

===================================  ===============================================
File                                 Contents
===================================  ===============================================
``listowel_tre.sdc``                 120 MHz: sets ``CLK_CORE_PERIOD`` to 8.33 and
                                     reads ``constraints/listowel_tre.sdc``
``listowel_tre_140.sdc``             140 MHz: the same with 7.14
``listowel_tre_CORNER.lib``          timing view of the functional mode, one for
                                     each corner, each written in a session of its
                                     own
``listowel_tre_CORNER.spef``         the sign-off's extraction at that corner
===================================  ===============================================

The pin times and insertion delays of section 6.4 hold at both grades,
since the period changes no arc. Against release 1.2 (run r22), clk_core's
insertion delay at the slow corner moved from 0.989 to 1.513 ns to 1.149 to
1.662 ns, and at the fast corner from 0.470 to 0.745 ns to 0.570 to
0.813 ns. The egress outputs leave up to 0.15 ns later at the slow corner
(1.990 to 2.295 ns), and the ingress inputs need 0.63 ns less setup
(1.307 ns), because the repair at 7.14 ns shortened their paths.

The virus power and the block's static drop at 140 MHz are listed below,
from the IR check of run r49 on the typical corner, with the virus run at
7.14 ns, on the layout without its decap cells as in section 4.4.

=================================== ======== ========= ======== =========
Figure                              VDD (%)  VDD (mV)  VSS (%)  VSS (mV)
=================================== ======== ========= ======== =========
Block drop at the virus power       0.764    9.16      0.688    8.26
Block drop at 1.25 times the power  0.954    11.5      0.860    10.3
Limit at 1.25 times the power       2.000    24.0      2.000    24.0
Left to the chip's grid             1.046    12.5      1.140    13.7
=================================== ======== ========= ======== =========

The virus power is 84.25 mW, so each rail carries 70.2 mA, and 87.8 mA at
1.25 times the power. With the decap cells' leakage the block takes
84.30 mW. A chip that runs the block at 140 MHz must keep the drop from its
supply to the five feeds within 12.5 mV on VDD and 13.7 mV on VSS at that
current, an effective 0.143 ohm and 0.156 ohm, and four engines take about
337 mW from its grid.

The chip team must change the following from release 1.2:

- Views. Every view must be taken again from release 1.3. The netlist, GDS
  and parasitics are new, since every standard cell was placed again, and
  the scan chains are stitched again by location.
- Clock insertion. The block's clk_core insertion delay is about 0.15 ns
  longer than release 1.2's (above), so a chip tree that balances the
  block against the IFFT engine must be rebalanced.
- Constraints. The mode files are those of release 1.2, but the clk_core
  period now comes from ``CLK_CORE_PERIOD``. Without it the constraints
  give 8.33 ns. A chip that runs the block at 140 MHz reads the grade's
  top file or sets the variable to 7.14 before ``listowel_tre.sdc``.
- Power. At 120 MHz the block takes 71.88 mW on the virus, about as in
  release 1.2. At 140 MHz the grid must carry the figures above.

8.7 Several blocks on one chip
------------------------------

Each block has a full IEEE 1149.1 controller with its own ``jtag_tdi`` and
``jtag_tdo``, and no boundary-scan register. The chip must chain or select
the controllers of its four blocks. Every eight-lane block reads the same
IDCODE (0x0A175001), and every six-lane derivative 0x0A176001 (section
8.8.6), or 0x1A176001 in its metal revision (section 8.10). The
manufacturer field is 0x000 in both hardened layouts, so the chip cannot
set its own code there without a new layout.

8.8 The six-lane derivative
---------------------------

Release 1.4 adds ``listowel_tre_6lane``, the same engine built with six MAC
lanes as a hardened block of its own, for chips that run two iterations a
symbol (Listowel-TRE Specification, section 13). It has the ports, streams,
registers, clocks, modes, constraints and test structure of the eight-lane
block and sits beside the same IFFT engine, in a notch of the same size. It
is narrower, holds ten macros in place of twelve, draws less power and has
one speed grade, 120 MHz. Where a figure below names no run, it comes from
the sign-off of release 1.7.1's layouts (run r49), from the project's own
checks on the same final layouts, or from the views written from that
run's extraction.

8.8.1 Views
~~~~~~~~~~~

``make signoff`` builds and signs off the derivative with the eight-lane
block, and ``make views views-readback BLOCK=listowel_tre_6lane`` writes and
reads back its views alone. They stand in
``build/views/listowel_tre_6lane/`` and are listed below. The LEF macro, the
Liberty cell, the netlist module and the one top cell of the GDS are all
named ``listowel_tre_6lane``, and the two blocks can stand in one chip
library. From release 1.5 ``make signoff`` writes the views of the metal
revision in place of these (section 8.10).

==================================== =========================================
File                                 Content
==================================== =========================================
``listowel_tre_6lane.gds``           Layout, with pins and labels on the
                                     datatypes of section 1
``listowel_tre_6lane.lef``           Abstract, clipped to the L
``listowel_tre_6lane.v``             Routed netlist with the scan chains
                                     stitched
``listowel_tre_6lane_CORNER.lib``    Timing view of one corner, functional
                                     mode, in the library
                                     ``listowel_tre_6lane_CORNER``
``listowel_tre_6lane_CORNER.spef``   Parasitics of one corner from the
                                     sign-off extraction
``listowel_tre_6lane.sdc``           Sets ``CLK_CORE_PERIOD`` to 8.33 and
                                     reads ``constraints/listowel_tre.sdc``
``constraints/*.sdc``                The mode constraints of section 6,
                                     unchanged and under the same names
==================================== =========================================

The constraints name no cell, lane or macro, so one set serves both blocks.
The read-back of section 7 passed at all three corners on the metal
revision's views of run r49. Its lines for the abstract and the slow view
were:

::

   ABSTRACT listowel_tre_6lane: class BLOCK, 1937.00 x 1800.00 um, origin 0 0
   ABSTRACT outline: L from OVERLAP, notch 852.00 x 810.00 um from corner (1085.00, 990.00)
   ABSTRACT pins: 100 signal (Metal2 39, Metal3 61), feeds VDD TopMetal1 5, VSS TopMetal1 5
   ABSTRACT sides: bottom 39, notch_side 38, left 23
   ABSTRACT obstructions: Metal1 29, Metal2 2438, Metal3 3380, Metal4 3621, Metal5 3629, TopMetal1 50
   LIBERTY slow_1p08V_125C: cell listowel_tre_6lane, 100 ports, 187 arc sets
   PASS views readback slow_1p08V_125C: abstract, 100 ports and every required arc

8.8.2 Outline
~~~~~~~~~~~~~

The IFFT engine beside the derivative is the one beside the eight-lane
block, so the notch keeps its 852 x 810 um and the die its height of
1,800 um. The width of 1,937 um puts the placed cells and macros at 52% of
the L-shaped core (run r29), and the notch then takes 44% of the width. The
extent is listed below in um, with the corners of the die counter-clockwise
from the origin.

========== ====================================================================
Shape      Extent
========== ====================================================================
Die        corners (0, 0), (1937, 0), (1937, 990), (1085, 990), (1085, 1800)
           and (0, 1800)
Notch      852 x 810 um, from the corner (1085, 990) to (1937, 1800)
Core       35 um inside every edge of the die
Area       3,486,600 um2 in the bounding box, 2,796,480 um2 in the L
========== ====================================================================

The abstract is a block of 1,937 x 1,800 um whose L is drawn as a polygon on
the OVERLAP layer. As in section 2, its obstructions cover Metal1 to
TopMetal1 inside the L and nothing in the notch, so the IFFT engine may abut
both notch edges. The block's signal wiring lies on Metal1 to Metal5, with
the routes on Metal2 to Metal5. Its grid uses Metal5 and TopMetal1, and its
supply pins are drawn on TopMetal1. The layout holds no shape on TopMetal2
or TopVia2 (``make check-topmetal2``), and the chip may use TopMetal2 over
the whole L under the rules of section 4.3. The ten macros lie inside the L:
six twiddle tables in two columns of three at the lower left, the three
symbol buffers under the notch against the right edge, and the clip list at
the top of the left leg, against the notch.

8.8.3 Pins
~~~~~~~~~~

The derivative has the 100 signal pins of section 3, with the same names,
directions, layers, shapes and edges, and in the same order along every
edge. The floorplan check compares that order with the eight-lane block's
pin file and finds no pin that differs. The test and scan pins on the left
edge and ``clk_core`` and ``rst_n`` on the bottom edge keep their eight-lane
places. The ingress pins keep their heights and move with the notch edge,
still 0.21 um inside it. The egress pins keep their pitch of 0.96 um and
their distance of about 431 um from the right edge, so they stay under the
symbol buffers. The places that differ are listed below as the centres of
the pin shapes in um, read from the derivative's abstract.

The table below and the feed table of section 8.8.4 are written by
``scripts/pin_table.py`` from both abstracts (``python3 scripts/pin_table.py
build/views/listowel_tre_6lane/listowel_tre_6lane.lef doc/integration.rst
--run NAME --base build/views/listowel_tre/listowel_tre.lef``), and only the
generator should change them.

.. begin generated listowel_tre_6lane moved pin table
.. Generated by scripts/pin_table.py from listowel_tre_6lane.lef of run r32 and listowel_tre.lef of run r32. Not edited by hand.

============ ====== ======================= =======================
Pins         Edge   ``listowel_tre``        ``listowel_tre_6lane``
============ ====== ======================= =======================
Ingress (38) notch  x = 1277.43,            x = 1084.43,
                    y = 1010.10 to 1196.58  y = 1010.10 to 1196.58
Egress (37)  bottom x = 1698.72 to 1733.28, x = 1505.76 to 1540.32,
                    y = 0.36                y = 0.36
============ ====== ======================= =======================

.. end generated listowel_tre_6lane moved pin table

The ingress group runs from ``in_cfg`` to ``in_valid`` and the egress group
from ``out_port[0]`` to ``out_data[22]``, in the order of section 3. The
place of every derivative pin is therefore its place in the table of
section 3, moved left by 193.00 um for an ingress pin and by 192.96 um for
an egress pin, and unchanged for the other 25 pins.

8.8.4 Supply and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rail enters at five TopMetal1 feeds, three along the bottom edge and
two along the left edge, as in section 4.1, and they are the only sources
that the IR analysis was given. The bottom feeds stand on the straps
nearest a sixth, a half and five sixths of the derivative's width. All six
of them moved, while the left feeds keep their places. The feeds of the
abstract are listed below, with their outlines in um. Their centres are the
power sources of the derivative's sign-off configuration, and each feed
holds exactly one of them (``make check-feeds``).

.. begin generated listowel_tre_6lane feed table
.. Generated by scripts/pin_table.py from listowel_tre_6lane.lef of run r32. Not edited by hand.

==== ====== ========= ================== ==================
Rail Edge   Layer     x                  y
==== ====== ========= ================== ==================
VDD  bottom TopMetal1 315.54 to 321.54   11.80 to 31.80
VDD  bottom TopMetal1 939.24 to 945.24   11.80 to 31.80
VDD  bottom TopMetal1 1600.74 to 1606.74 11.80 to 31.80
VDD  left   TopMetal1 9.04 to 19.04      440.00 to 460.00
VDD  left   TopMetal1 9.04 to 19.04      1340.00 to 1360.00
VSS  bottom TopMetal1 296.64 to 302.64   24.80 to 44.80
VSS  bottom TopMetal1 958.14 to 964.14   24.80 to 44.80
VSS  bottom TopMetal1 1638.54 to 1644.54 24.80 to 44.80
VSS  left   TopMetal1 22.04 to 32.04     440.00 to 460.00
VSS  left   TopMetal1 22.04 to 32.04     1340.00 to 1360.00
==== ====== ========= ================== ==================

.. end generated listowel_tre_6lane feed table

The feeds have the sizes of the eight-lane feeds and take the same TopVia2
arrays (section 4.1). Note that the order of the rails along the bottom edge
differs. At the first bottom place the VSS feed lies left of the VDD feed,
and at the middle place right of it, which is the reverse of the eight-lane
block, while the third place keeps its order. The chip's TopMetal2 lines to
the feeds must therefore be drawn from this table, not shifted from the
eight-lane block's.

The grid has the layers, widths and pitches of section 4.2. The second
TopMetal1 set covers the lane array up to x = 1,018 um and stops there,
because the notch corner lies only 42 um right of the tables and leaves no
room for the straps that the eight-lane block draws toward it. The second
Metal5 set reaches y = 1,238 um, over the lanes that stand above the top
tables (run r29).

The power and the drop were measured by the sign-off command's power and IR
checks of run r49, on the virus at six lanes with the five feeds of each
rail as sources, on the layout without its decap cells as in section 4.4.
The virus takes 57.87 mW at the typical corner (1.20 V, 25 C), of which the
clock tree takes 5.38 mW and the macros 20.28 mW, and 57.92 mW with the
decap cells' leakage. The share of each rail is listed below, worked out as
in section 4.4.

=================================== ======== ========= ======== =========
Figure                              VDD (%)  VDD (mV)  VSS (%)  VSS (mV)
=================================== ======== ========= ======== =========
Block drop at the virus power       0.487    5.85      0.404    4.84
Block drop at 1.25 times the power  0.609    7.3       0.505    6.1
Limit at 1.25 times the power       2.000    24.0      2.000    24.0
Left to the chip's grid             1.391    16.7      1.495    17.9
=================================== ======== ========= ======== =========

Each rail carries 48.2 mA at the virus power and 60.3 mA at 1.25 times that
power. The chip's grid must therefore keep the drop from its supply to the
five feeds of a rail within 16.7 mV on VDD and 17.9 mV on VSS at 60.3 mA,
an effective 0.28 ohm and 0.30 ohm, and four derivative blocks take about
232 mW from it. The worst drop inside the block lies on VDD at
(498.0, 571.3) um, in the channel between the table columns, and on VSS at
(759.5, 930.1) um, above the right column of tables.

The metal revision draws 58.09 mW on the virus with its decap cells, since
its virus runs two iterations back to back, and the sign-off's analysis
with decap cells reads the same drop for it as for the base (0.459% and
0.383% against 0.458% and 0.382%, run r49). Its analysis without decap
cells was not made, and the figures above stand for it.

8.8.5 Clocks, timing views and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the 120 MHz grade alone. clk_core runs at 8.33 ns in the
functional, capture and BIST modes and at 20 ns in shift, and tck at 40 ns.
The modes, uncertainties, derates and port budgets are those of sections 6.1
to 6.3, and the views have the three corners and the functional mode of
section 6.2. There is no 140 MHz view and no sign-off above 120 MHz, and the
grade of section 8.6 does not apply to the derivative. The worst figures of
the sign-off run are listed below.

====================================== ========== ================================
Figure                                 Value      Path or place
====================================== ========== ================================
Setup, func, capture and mbist, slow   +1.161 ns  inside lane 0's multiplier
Setup, shift, slow                     +1.123 ns  lane 1's table read register to
                                                  ``scan_out[5]``
Hold, every mode, fast                 +0.013 ns  lane 1's phase register into its
                                                  table's address input
Skew of clk_core, slow                 0.564 ns   5,525 sinks, 20 of them macro
                                                  clock pins, limit 0.6 ns
Skew of clk_core, typical              0.342 ns
Skew of clk_core, fast                 0.208 ns
Latest clk_core sink, slow             1.866 ns   a product register of lane 1
====================================== ========== ================================

The skew comes from ``make check-skew BLOCK=listowel_tre_6lane`` on the
sign-off run's parasitics. The timing at the pins is listed below in ns,
read back from the metal revision's views of run r49 as in section 6.4, with
the outputs as a range from the earliest to the latest.

======================== ========================= =============== =============== ===============
Group                    Figure                    slow            typical         fast
======================== ========================= =============== =============== ===============
Ingress inputs (38)      setup, hold               1.455, 1.005    0.841, 0.675    0.498, 0.488
Egress outputs (37)      clock to output           2.124 to 2.488  1.365 to 1.575  0.928 to 1.051
``scan_in[6:0]``         setup, hold               -0.245, 0.904   -0.251, 0.667   -0.254, 0.513
TAP inputs (4)           setup, hold on tck        0.758, 0.110    0.463, 0.067    0.303, 0.049
``jtag_tdo``             clock to output, fall     1.952 to 2.055  1.153 to 1.227  0.718 to 0.754
``rst_n``                setup                     0.888           0.438           0.215
clk_core                 insertion delay           1.208 to 1.745  0.840 to 1.166  0.622 to 0.820
tck                      insertion delay           0.699 to 0.754  0.432 to 0.464  0.285 to 0.305
======================== ========================= =============== =============== ===============

The derivative's clk_core insertion delay is 1.208 to 1.745 ns at the slow
corner. A chip tree that serves both blocks must balance each against its
own figures. Its ingress inputs need 1.455 ns of setup at the slow corner,
and ``rst_n`` needs 0.888 ns. An IFFT engine or reset tree that was timed
against the views of an earlier release or of the eight-lane block must be
timed again against these.

8.8.6 Test access
~~~~~~~~~~~~~~~~~

The TAP, its instructions and the BIST handshake are those of section 8.2
and of the Listowel-TRE Interface, section 7. The IDCODE is 0x0A176001, with
the part number 0xA176, by which test software tells the derivative from the
eight-lane block and its IDCODE of 0x0A175001 (section 8.7). Memory BIST
runs March C- on the ten macros, and BIST_STATUS has 11 bits. Fail flag n of
the BIST reads at bit n + 1, as listed below.

======= ====== ====================================
Bits    Flags  Content
======= ====== ====================================
0              done
3:1     0 to 2 symbol buffers 0 to 2
9:4     3 to 8 lane twiddle tables 0 to 5
10      9      clip list
======= ====== ====================================

The steps of section 8.2 apply unchanged. A port of the derivative that is
configured for three iterations still runs them, but four ports at three
iterations fall behind the line rate, and ``in_ready`` then holds the source
(Listowel-TRE Interface, section 10.2). The chip's controller should
therefore configure at most two iterations where four ports run at the line
rate. The metal revision stores a count of 3 as 2 (section 8.10).

The scan chains follow the rules of section 8.3. In the final layout chains
0 to 6 hold 786 or 787 flops of clk_core each, and chain 7 holds the 76
flops of the TAP, two fewer than in the eight-lane block, since the TAP
captures two fewer fail flags. Chain 7 again starts on the five
falling-edge update flops and ends on the falling-edge TDO flop.

8.8.7 Differences from the eight-lane block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures that differ between the two blocks are listed below. They are
those of release 1.7.1 (run r49) and of the sections named. The drop is
that of each layout without its decap cells (section 4.4).

================================ ============================ ============================
Figure                           ``listowel_tre``             ``listowel_tre_6lane``
================================ ============================ ============================
Die                              2,130 x 1,800 um             1,937 x 1,800 um
Bounding box                     3,834,000 um2                3,486,600 um2
Notch corner                     (1278, 990), notch 40% of    (1085, 990), notch 44% of
                                 the width                    the width
Macros                           12: 3 buffers, 8 tables,     10: 3 buffers, 6 tables,
                                 clip list                    clip list
Placed cells                     56,477                       48,882
Utilization of the L core        53.89%                       53.07%
Ingress pins, x                  1277.43                      1084.43
Egress pins, x                   1698.72 to 1733.28           1505.76 to 1540.32
Bottom VDD feeds, centre x       337.44, 1074.54, 1754.94     318.54, 942.24, 1603.74
Bottom VSS feeds, centre x       356.34, 1055.64, 1792.74     299.64, 961.14, 1641.54
Virus power at 120 MHz           72.28 mW                     57.92 mW
Clock tree power on the virus    6.34 mW                      5.38 mW
Drop, VDD / VSS                  0.655% / 0.590%              0.487% / 0.404%
Drop at 1.25 times the power     0.818% / 0.737%              0.609% / 0.505%
Left to the chip's grid          14.2 / 15.2 mV at 75.2 mA    16.7 / 17.9 mV at 60.3 mA
clk_core insertion, slow         1.149 to 1.662 ns (run r26)  1.208 to 1.745 ns
Skew of clk_core, slow           0.444 ns                     0.564 ns
IDCODE                           0x0A175001                   0x0A176001
BIST_STATUS                      13 bits, clip list at 12     11 bits, clip list at 10
Scan chains                      0 to 6: 861 or 862 flops,    0 to 6: 786 or 787 flops,
                                 7: 78 flops                  7: 76 flops
Iterations at the line rate      3                            2
Longest iteration                2,219 cycles, limit 2,300    2,964 cycles, limit 3,450
Latency without contention       6,384 cycles, limit 7,200    5,656 cycles, limit 7,200
                                 at three iterations          at two iterations
Cycles a symbol, four ports      6,373, limit 7,390           5,648, limit 7,390
Speed grades                     120 and 140 MHz              120 MHz
================================ ============================ ============================

The weaknesses of section 9 that concern the views, the fill, the static
drop and the test access apply to the derivative as well. Its own timing
margins are those of section 8.8.5.

8.9 Spare cells
---------------

Both blocks carry spare cells, so that a later change of the logic can be
made in metal alone (Listowel-TRE Specification, section 14). A scripted
stage places them on free sites of the routed layout, and no placed cell
moves. Release 1.5 added them to the layouts of releases 1.3 and 1.4, and
release 1.7.1 places them again on its new layouts (Listowel-TRE
Specification, section 17.4).

The groups lie on a regular pitch over the standard-cell area of the L,
with none in a macro halo, in the channel between the table columns or in
the notch. Every standard cell outside the channel lies within the reach of
a spare cell. The groups of each block are listed below, from the spare
stage and the floorplan check of run r49.

====================== ====== ============ ====== =========== ===========
Block                  Groups Pitch        Reach  Spare area  Utilization
====================== ====== ============ ====== =========== ===========
``listowel_tre``       51     300 x 220 um 160 um 7,032.6 um2 53.89%
``listowel_tre_6lane`` 49     260 x 220 um 150 um 6,756.8 um2 53.07%
====================== ====== ============ ====== =========== ===========

Utilization counts cells and macros over the L-shaped core and stays within
52 ± 2%. Three of the groups stand beside the units where a functional fix
is most likely. They are listed below with their points in um from the
die's origin.

========================== ========= ===================== =====================
Unit                       Group     ``listowel_tre``      ``listowel_tre_6lane``
========================== ========= ===================== =====================
Configuration registers    spare_00  (952.5, 1414.4)       (1088.6, 888.4)
Test access port           spare_01  (939.3, 964.1)        (124.0, 1228.5)
Iteration control          spare_02  (1074.0, 871.3)       (357.7, 1258.8)
========================== ========= ===================== =====================

Each group holds eleven cells of the kit, 137.9 um2 in all. Every input is
tied low by one of the group's three tie cells, and every output is left
open. The cells and the tie net of each input are listed below, for group
07 as an example.

=================== ===================== =====================================
Cell                Instance              Inputs and tie net
=================== ===================== =====================================
``sg13g2_inv_1``    ``spare_07_inv``,     A on ``spare_07_low_1``
                    ``spare_07_inv_2``
``sg13g2_nand2_1``  ``spare_07_nand2``    A, B on ``spare_07_low_1``
``sg13g2_nor2_1``   ``spare_07_nor2``     A, B on ``spare_07_low_1``
``sg13g2_a21oi_1``  ``spare_07_a21oi``    A1, A2 on ``spare_07_low_1``, B1 on
                                          ``spare_07_low_2``
``sg13g2_mux2_1``   ``spare_07_mux2``     A0, A1, S on ``spare_07_low_2``
``sg13g2_xor2_1``   ``spare_07_xor2``     A, B on ``spare_07_low_2``
``sg13g2_dfrbpq_1`` ``spare_07_dfrbpq``   D, RESET_B on ``spare_07_low_2``,
                                          CLK on ``spare_07_low_3``
``sg13g2_tielo``    ``spare_07_tie_K``    drives ``spare_07_low_K``, K = 1 to 3
=================== ===================== =====================================

The flip-flop is held in reset with Q at 0 and its clock low. It has no
scan input and belongs to no scan chain, and the clock tree does not reach
it, so the scan chains of sections 8.3 and 8.8.6 are unchanged. The spares
switch nothing and draw only leakage (Listowel-TRE Specification, section
14.3), so the power and the drop of sections 4.4 and 8.8.4 stand.

A later metal-only ECO uses the spares as follows:

1. Take the nearest group whose needed cells are unused. A cell is unused
   while each of its inputs is on a tie net of its own group.
2. Move each input that the fix needs from its tie net (``spare_NN_low_K``)
   to the logic net, and connect the output to the pin that it must drive,
   which leaves its old net.
3. Leave every other input on its tie net, and keep every tie cell, since
   the group's unused cells still hang on it.
4. Route only the nets whose pins changed, incrementally, on the signal
   layers. No cell may be added, removed, moved or resized, so an antenna
   fault must be cleared by routing, not by a diode.

The spare flip-flop can be used only with its CLK connected to a leaf net
of the clk_core tree and its RESET_B to the core reset, because it
otherwise stays in reset. Its clock pin then adds a sink to the tree, so
the ECO must be timed and its skew measured again, and its frozen table
must name that flop in its exceptions with the reason.

The masks that such an ECO changes are those of the signal metal and vias,
Metal1 to Metal5 and Via1 to Via4, and the chip keeps every other mask. A
metal ECO must keep the items below, which its own sign-off holds in a
frozen table against the layout with spares.

=========================== ===================================================
Item                        Kept
=========================== ===================================================
Base layers                 every cell in its place, fill included, so that
                            no base mask changes
Pins and pin order          the shapes of every pin, and their edges and order
Outline                     die and core
Clock tree                  its cells, their places and its sinks
TopMetal1, TopVia1          the grid and the ten feeds
=========================== ===================================================

8.10 Metal revision of the derivative
-------------------------------------

The derivative's metal revision is the first metal-only ECO on the
derivative's layout with spares (Listowel-TRE Specification, sections 14.7
and 17.5).
It changes two things that the chip sees, and nothing of the eight-lane
block, which keeps its IDCODE of 0x0A175001 and its three iterations. Test
software tells the revisions apart by the IDCODE version field
(Listowel-TRE Interface, section 10.2). The changes are listed below, for
the base of release 1.4 and the metal revision of release 1.5.

=================================== ====================== ======================
Figure                              Base                   Metal revision
=================================== ====================== ======================
IDCODE                              0x0A176001             0x1A176001
Iteration count 3, as stored        3                      2
Iterations a symbol at a count of 3 3                      2
Cycles a symbol, limit 7,390        8,905, over the limit  5,939
Latency, limit 7,200 cycles         8,920 cycles, over     5,954 cycles
                                    the limit
=================================== ====================== ======================

The cycle figures are those of the ``virus`` run, every port at a count of
3 with full clip lists, in run r30 for the base and run r35 for the metal
revision. A count of 0, 1 or 2 is stored as written, and no STATUS flag is
set. With all four ports at a count of 3 the metal revision therefore keeps
the line rate and the latency limit, and the advice of section 8.8.6
applies only to the base.

The revision has the derivative's pins, pin order, outline and TopMetal1,
feeds included, which its frozen check held in run r49. Its timing views and
abstract replace the base's, and the base with spares is signed off but
not handed off. ``make signoff`` writes the revision's views to
``build/views/listowel_tre_6lane_eco/`` with the files of section 8.8.1.
Every view still names the cell ``listowel_tre_6lane``, so the base and the
revision cannot stand in one chip library. The top SDC file is
``listowel_tre_6lane_eco.sdc``, which sets ``CLK_CORE_PERIOD`` to 8.33 and
reads ``constraints/listowel_tre.sdc``. The pin times of section 8.8.5 and
the read-back of section 8.8.1 are those of the revision's views (run
r49).

The GDS of the derivative with spares and decap cells and that of the metal
revision were compared layer by layer (``make check-masks``) on the build of
run r49. The layers that changed are listed below with the area of their
difference.

============== ======== ========== ========
Layer          GDS      XOR (um2)  Polygons
============== ======== ========== ========
Metal2         10/0     66.97      672
Via1           19/0     1.06       58
Via2           29/0     3.68       289
Metal3         30/0     103.53     275
Via3           49/0     1.19       33
Metal4         50/0     185.51     97
Via4           66/0     1.08       30
Metal5         67/0     171.00     52
============== ======== ========== ========

The other 26 of the 34 layers compared are the same, among them every base
layer, Metal1, TopVia1 and TopMetal1 and the pin and text layers. The block
draws no TopVia2 or TopMetal2, so the chip's masks of those layers do not
depend on the revision. A chip that moves from the base to the metal
revision therefore needs new masks for Metal2 to Metal5 and Via1 to Via4
alone.

The ECO used eight spare cells of three groups and routed 24 nets again,
and the router moved no other net. The cells are listed below, from the
ECO's patch of run r49. The distance runs from the register to the centre
of the group's cells. For bit 28 the NOR2 is a copy of the gate that
drives bit 27's capture term, on the same inputs, because that gate
already drives the kit's fanout limit of eight pins.

====================== ========= ======================== ========
Function               Group     Cells                    Distance
====================== ========= ======================== ========
Port 0 count clamp     spare_30  mux2                     120 um
Port 1 count clamp     spare_30  inv, nor2                103 um
Port 2 count clamp     spare_30  inv_2, a21oi             102 um
Port 3 count clamp     spare_31  mux2                     158 um
IDCODE version, bit 28 spare_01  nor2, mux2               53 um
====================== ========= ======================== ========

Group ``spare_30`` keeps its NAND2, XOR and flip-flop, ``spare_31`` keeps
all but its mux, and ``spare_01``, beside the TAP, keeps all but its NOR2
and its mux. A later ECO on the revision starts from its layout and the
remaining spares.

8.11 Changes from release 1.5
-----------------------------

Release 1.6 changes no layout, netlist, view or constraint, so a chip
built on release 1.5 keeps its views. It adds the following for the chip
team:

- Section 4.5 gives each feed's current at 1.25 times the virus power, for
  every configuration, and the drop of the TopVia2 arrays on the feed pins.
  The chip's arrays must be sized from its drop budget, not from the
  current alone.
- The block's grid is judged for current density at the kit's limits for
  105 C. The chip must derate them for its own mission profile.
- Section 5 gives the kit's density figures of release 1.5's three layouts
  in place of run r07's. The eight-lane block's GatPoly density is now
  just under the kit's minimum, so the chip's fill must cover GatPoly
  there too.

8.12 Changes from release 1.6
-----------------------------

Release 1.7 places decap cells on the free sites of both blocks. No wire,
via, logic cell, pin or clock tree cell moved, so the abstracts, the
netlists, the parasitics and the timing views of release 1.6 stand, and
only the GDS changes on its base layers and Metal1 inside the cells. The
chip team gets the following:

- New GDS of both blocks and of the metal revision. The decap cells
  (``decap_N``, ``sg13g2_decap_8`` and ``sg13g2_decap_4``) are of the fill
  class and appear in the DEF, not in the Verilog netlists.
- Section 4.6 gives the block's part of the chip's dynamic analysis: the
  decap capacitance, series resistance and leakage in total and by tile,
  the capacitance that the virus switches by tile, the virus's supply
  current in windows over the whole run, and the resistance from each
  feed into the grid.
- The virus power rises by the decap cells' leakage, about 0.05 mW, which
  the sign-off's power counts. The grid is unchanged, so the static drop
  and the current density of release 1.6 stand, scaled by the power. The
  sign-off's static analysis of release 1.7 carries the rail current
  through the decap cells' supply pins, which lowers its drop a little and
  raises its Metal1 rail currents (section 4.4 and the weaknesses of
  section 9).
- Section 5 gives the kit's density figures of the new GDS. GatPoly now
  meets the kit's minimum in every layout, and Activ and Metal1 rise, but
  still lie below it.

8.13 Changes from release 1.7
-----------------------------

Release 1.7.1 repairs the BIST handshake in the RTL of both blocks, and
both blocks and the metal revision were laid out again from synthesis
(Listowel-TRE Specification, section 17). The outline, the pins and their
order, the macros' places, the grid and the ten feeds of each block are
those of release 1.7, so the chip's floorplan, TopMetal2 lines and TopVia2
arrays stand. The chip team must change the following:

- Views. Every view must be taken again from release 1.7.1. Every standard
  cell was placed and routed again, and the spares, decap cells and metal
  revision were made again, so the netlists, GDS, abstracts' obstructions,
  parasitics and timing views are new.
- Clock insertion and pin times. The clock trees are new, so the clk_core
  insertion delay and the times at the pins change (section 8.8.5 for the
  derivative), and a chip tree that balances the block against the IFFT
  engine must be rebalanced.
- Supply. The virus power, the drop left to the chip's grid, the feed
  currents, the decap data and the supply current in windows are those of
  run r49 (sections 4.4 to 4.6, 8.6 and 8.8.4).
- Scan patterns. The chains are stitched again by location, so their order
  is new. Chain 7 holds 78 flops in the eight-lane block and 76 in the
  derivative, one more than in release 1.7, and chains 0 to 6 hold one
  flop more between them (sections 8.3 and 8.8.6).
- BIST. A request written high again after it fell while March C- ran now
  starts a March C- of its own once the withdrawn run ends. Done then rises
  no sooner than a whole March C- after that write, and the ingress stays
  held until the second run ends. In release 1.7 the withdrawn run
  acknowledged it.
- BIST_STATUS. The fail flags of the last reported BIST are kept through
  ``rst_n`` alone, and only a new request or ``jtag_trst_n`` clears them.
  Done reads 1 from the rising edge of ``jtag_tck`` after the one on which
  the TAP loads the flags, so a capture never reads done = 1 with the flags
  of an earlier BIST.
- Reload. The host must send a twiddle load after every withdrawn request
  (section 8.2, step 6), because the ports do not show whether March C-
  ran.
- IDCODE. The IDCODEs are those of release 1.7 (section 8.7), so test
  software cannot tell the repaired layouts from release 1.7's by IDCODE.

9. Known weaknesses
===================

The weaknesses below come with the block, and the chip team inherits them.
Each names the run or document that shows it.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Weakness
     - Effect at the chip
     - Source
   * - Setup at 140 MHz has +0.070 ns of margin at the slow corner, on a
       symbol buffer's read data into its register.
     - The 140 MHz grade must not see more drop or clock uncertainty than
       the sign-off assumed.
     - Run r49
   * - Setup in shift has +1.266 ns of margin at the slow corner, on the
       path from ``scan_en`` to the SE pins (+1.123 ns in the derivative,
       into ``scan_out[5]``).
     - ``scan_en`` and the scan pins must keep to their 16 ns budgets at
       the block's pins.
     - Run r49
   * - Hold inside the block has only +0.062 ns of margin at the fast
       corner, and +0.013 ns in the derivative, on a lane's phase register
       into the address input of its twiddle table.
     - Variation beyond the 5% derates, such as dynamic drop across the
       block, is not covered.
     - Run r49
   * - The symbol buffers and the clip list are clocked about two stages
       ahead of the flops that register their read data, the symbol
       buffers' read registers one buffer later still, and the twiddle
       tables one stage ahead. The skew over every clk_core sink is
       0.444 ns at the slow corner (0.564 ns in the derivative), against a
       limit of 0.6 ns. The latest sink arrives at 1.774 ns, within the aim
       of 1.8 ns; the derivative's at 1.866 ns, beyond it.
     - The early clock comes out of the setup margin of the paths into the
       SRAM inputs, which keep +1.3 ns or more at 140 MHz (run r24's
       classes). A chip flow that re-times the block flat must keep the
       SRAM clocks ahead of their read-data flops.
     - Specification, sections 6.1, 9.1 and 17.2, and run r49
   * - Timing views exist only for the functional mode.
     - Scan shift, capture and BIST at the chip top must be timed on the
       block's netlist with its parasitics and constraints.
     - Section 6.1
   * - Several corners in one timing session gave the block the slow
       insertion delay at the fast corner.
     - Each corner must be timed in a session of its own.
     - Section 7
   * - The constraints source the sign-off command's ``sdc.tcl`` from
       ``/opt/signoff``.
     - A chip flow without it must supply ``at_mean_arrival``.
     - Section 6.2
   * - The views leave out the capacitance of metal fill and of chip wires
       on TopMetal2 over the block.
     - Chip timing near the block's ports is slightly optimistic.
     - Sections 4.3 and 5
   * - The block has no fill shapes and lies below the kit's density
       minimum on Activ and on Metal1 to TopMetal1.
     - The chip's fill and density check must cover the block's area.
     - Section 5, on the GDS of release 1.7 (run r44)
   * - Static drop only, at the typical corner, with power from a simulation
       without glitches. The grid's current density is judged at 1.25 times
       the virus power against the kit's limits at 105 C, not at the block's
       125 C corner. Signal nets are not judged, as the kit gives no RMS or
       peak limits.
     - The chip must budget dynamic drop, derate the current limits for its
       mission profile, and check its own TopVia2 arrays and TopMetal2 grid.
     - Runs r05 and r49, section 4.5
   * - The block checks no dynamic drop. It gives its decap capacitance,
       the switched capacitance by tile and the virus's current in windows,
       for the virus alone. Scan shift with every clock gate open and
       memory BIST with every macro busy are not covered. The decap figure
       is a floor, and the series resistance a model estimate from the RF
       cards.
     - The chip's dynamic analysis, with its package and its own
       decoupling, must cover the block, the tiles over the lane tables
       most of all.
     - Section 4.6, runs r42 and r49
   * - With decap cells the sign-off's static analysis carries the rail
       current through the cells' supply pins. Its drop reads up to 6%
       lower and its worst Metal1 rail rows up to 1.7 times as high as on
       the same grid without them (design review R33).
     - The drop budget and current density of the same layouts without
       decap cells stand. The block lists the item as open.
     - Sections 4.4 and 4.5, run r49
   * - The window model, counting the macros' enables at each clock edge,
       gives about 13% more macro clock energy inside the power window
       (14% in the derivative) than pricing each enable on its own, which
       the sign-off's power appears to do. If so, the virus power is about
       5% above the sign-off's figure (about 3.5 mW at 120 MHz, 4.1 mW at
       140 MHz), which the static drop's margin covers.
     - The chip's power budget should allow about 5% over the block's
       virus power.
     - Section 4.6, run r49
   * - The windows outside the sign-off's power window (reset, loading and
       drain) price each toggle at the cell's mean energy over the
       iterations, and no other analysis confirms them.
     - The step into the iterations is an estimate.
     - Section 4.6
   * - The middle VSS feed moved with the grid, from x = 1,036.74 um in run
       r07 to 1,055.64 um.
     - The chip's TopVia2 arrays must be placed from the abstract of run
       r14, r17, r22, r26, r48 or r49, whose feeds are the same, not from an
       earlier one.
     - Section 4.1
   * - The router's own grid analysis gave 0.85% to 1.26% drop on the same
       layout, against OpenROAD's 0.73%.
     - The drop budget of section 4.4 rests on OpenROAD's figure.
     - Run r05
   * - ``test_mode`` switches the TAP's clock without glitch protection, and
       the test-mode reset bypass is built of gates.
     - The chip's test controller must keep to the rules of section 8.3.
     - Listowel-TRE Interface, section 2
   * - The IDCODE manufacturer field is 0x000.
     - The chip cannot carry its own manufacturer code in these blocks.
     - Listowel-TRE Interface, section 7.3
   * - In scan test the release of ``jtag_trst_n`` can reach the TAP's
       falling-edge flops one falling edge late.
     - The scan patterns must load chain 7 in full after each release.
     - Section 8.3
   * - Three mutants of the sign-off mutant check survive, each with a
       written reason why it changes nothing that the ports can show.
     - None at the ports is known.
     - Listowel-TRE Specification, section 12.3
