.. ============================================================================
.. r19_clock_tree.rst    Designs of the clock tree for release 1.2
.. ============================================================================

=================================================
r19: designs of the clock tree for release 1.2
=================================================

Release 1.1's tree came from the stock tree builder: 2,119 buffers and
inverters, up to 27 levels, 2.33 to 2.73 ns of insertion delay at the slow
corner and 11.31 mW of the virus's 77.14 mW (run r17, own script on the
sign-off's instance table). Its leaves held about five sinks, and most of
the 904 cells above them were repeaters 160 um apart. The designs below
were built on the working tree between commits 78a394b and 975d9d1, from
one placement of the folded sources, and judged first by the timer's
estimate after the tree and then by ``signoff run --only slack,power`` on
the routed layout, whose power comes from the virus run on the final
netlist. The estimate of release 1.1's tree on the same footing read
11.12 mW at the slow corner.

1. Designs
==========

A. Buffers only, leaves of up to eight sinks clustered by location, each
   clock gate driving its group's top nodes. The gates, ``sg13g2_slgcp_1``,
   took 1.5 ns into 0.3 pF of spread lane loads, and a lane's registers
   came 3.3 ns after the port (estimate). Dropped.
B. Each gate drives one buffer beside it. Latency 1.47 to 2.02 ns and
   8.85 mW (estimate). A few rounds that move each sink to the nearest
   centre with room, and leaves split above a span of 150 um, cut the leaf
   wire from 84,700 to 63,800 um of half-perimeter, for 8.13 mW.
C. The two lowest levels are inverters. Internal power fell from 2.57 to
   1.01 mW (estimate). The first routed trial failed the sign-off's
   gatesim: a cell and its net had the same name, which the netlist's
   reader refuses, so nets now end in ``_net``. Its timing showed a logic
   path of the update unit at +0.693 ns and hold into lane 7's table at
   -0.017 ns, so the setup margin of the repairs rose to 0.8 ns and the
   hold margin to 0.15 ns. Routed again: capture setup +0.489 ns on the
   TAP's half-cycle path into the TDO flop, which the flow times on tck.
D. Leaves of eight flops stay on ``sg13g2_inv_1``, and a setup repair in
   the capture mode follows the tree (``flow/capture_repair.tcl``, 0.413
   to 0.924 ns at the estimate).
E. The twiddle tables and the clip list clocked at the leaves, with their
   registers. The lanes' trees grew, and skew and latency rose.
F. Inverters resized by timed arrival towards the median, in rounds.
   Four rounds of both inverter levels narrowed the registers' spread from
   0.71 to 0.53 ns at about 10% more clock power (estimate); the leaves
   alone gained nothing. Dropped.
G. As D, with the twiddle tables and the clip list on one ``sg13g2_buf_2``
   each from the lowest buffer level, one stage later than the symbol
   buffers. This is the design of commit 975d9d1, which run r20 signed off
   and which failed the sign-off's clock slew and frozen pins there.
H. As G, with the pins placed where release 1.1 has them and a leaf moved
   up one size where its estimated slew passes 0.23 ns (run r20). The new
   placement made the latest sink 1.855 ns and shift setup +0.791 ns, the
   latter on ``scan_en`` into a register clocked 0.42 ns before the mean
   arrival that its budget counts from, on a leaf of one flop.
I. As H, with clusters of fewer than four nodes at the inverter levels
   joined to the nearest cluster with room. The nearly empty leaves that
   the span limit had cut off clocked their registers 0.2 to 0.3 ns early;
   the tree lost 293 cells and a level.
J. As I, with a leaf moved up a size from an estimated slew of 0.22 ns,
   and the hold margin of the repairs at 0.2 ns. At 0.22 ns alone the
   clip list's data input kept 0.038 ns of hold at the fast corner, on the
   one buffer that clocked it a stage later than the symbol buffers. Run
   r21 signed this design off but measured 54.5% utilization, over the
   project's 52 +- 2%, from 2,300 more hold buffers.
K. As J, with the clip list clocked like the symbol buffers, without a
   buffer of its own, and the hold margin back at 0.15 ns. This is the
   design of release 1.2.

The routed designs measured as below at the sign-off's corners. Skew and
latency are the project's skew script on the sign-off's parasitics, over
every clk_core sink with the macros' clock pins. Power is in mW, slack in
ns.

====== ======= ======= ======= ======= ========= =========================== ========
Design Virus   Tree    Latest  Skew    Skew fast Setup slow: func, capture,  Hold
       power   power   sink                      shift                       fast
====== ======= ======= ======= ======= ========= =========================== ========
r17    77.14   11.31   2.73    0.427   0.168     +0.730, +0.730, +0.819      +0.039
C      72.81   6.74    1.646   0.607   n/a       +0.897, +0.489, +0.892      +0.046
D      72.39   6.40    1.717   0.667   0.337     +0.947, +0.947, +0.852      +0.042
E      n/a     n/a     1.813   0.672   n/a       +0.852 worst                n/a
G      72.18   6.33    1.753   0.616   0.291     +0.837, +0.837, +1.002      +0.054
H      72.68   6.43    1.855   0.618   0.332     +0.933, +0.933, +0.791      +0.048
I      72.00   6.04    1.654   0.598   0.290     +0.822, +0.822, +1.205      +0.064
J      72.63   6.18    1.623   0.537   0.285     +0.839, +0.839, +0.954      +0.079
K      72.28   6.12    1.623   0.551   0.289     +0.884, +0.884, +1.124      +0.041
====== ======= ======= ======= ======= ========= =========================== ========

The power check of design E did not run, and design C's fast skew was not
measured. Design D was built twice and gave the same figures. Designs H and
I were timed with the pins of release 1.1, and their worst clock-pin slew
at the typical corner was 149.6 and 148.9 ps against 150 ps, design J's
146.7 ps and design K's 143.3 ps.

2. Diagnosis
============

Design K's tree has 1,003 cells on the clk_core path, 832 of them leaf
drivers, and spends 3.89 mW in the leaf drivers (0.45 mW of it internal)
and 2.17 mW above them, 6.12 mW in all with the clock gates. Most of the
rest is the switching of the flops' clock pins, which no tree changes.

The earliest sinks are the symbol buffers' clock pins, 1.072 ns at the slow
corner, two inverter stages ahead of the registers by design, and the
latest is a lane 3 register at 1.623 ns. The symbol buffers' lead cannot
be given up: their worst read path is the worst setup path of the block,
+0.897 ns with the lead in design C. The registers of one group still
spread by 0.2 to 0.3 ns, from leaves of different load and from groups
whose trees differ by a level.

3. Outcome
==========

Design K is taken for release 1.2 and met every target of the release in
its trial, with 0.049 ns of margin on the skew, 6.7 ps on the clock-pin
slew and 0.002 ns on hold at the fast corner, on a data input of lane 6's
table. Not tried: balancing the groups by delay rather than by cell count,
which would widen the skew's margin.
