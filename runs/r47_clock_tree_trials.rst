.. ============================================================================
.. r47_clock_tree_trials.rst    Clock tree of the repaired layouts
.. ============================================================================

==========================================
r47: clock tree of the repaired layouts
==========================================

The layouts of run r46 missed two aims of specification section 6.1 on
their clock trees: the eight-lane block's latest sink came at 1.947 ns at
the slow corner against 1.8 ns, and the derivative's skew at 0.652 ns
against 0.6 ns. A clean ``make signoff`` of commit feea16d, started
before the own checks of run r46 had ended, was stopped in its layout
stage once they showed this.

Each trial changed ``flow/clock_tree.tcl`` alone, rebuilt both blocks from
their placed databases (clock tree, routing, spares and decap cells), and
was judged by ``signoff run --only slack,clocks,electrical`` on the three
configurations with their own layouts, then ``make check-skew`` on the
sign-off's parasitics. Hold is the worst at the fast corner in func.

Causes
======

Tracing the latest sinks through the routed tree with the sign-off's
parasitics:

- The eight-lane block's latest sinks, the read registers of symbol
  buffer 0's upper half, hung from a second-level ``sg13g2_inv_1`` that
  drove four of the read registers' delay buffers, where the other read
  leaves had ``sg13g2_inv_4``. They came 0.15 ns after the other read
  registers.
- The trunk from the port, one ``sg13g2_buf_16`` and about a millimetre
  of wire to the top nodes, reached them with slews of 0.50 ns (eight
  lanes) and 0.36 ns (six lanes).
- The derivative's lanes came 0.03 to 0.07 ns after the registers' median
  by the tree script's estimate, under its 0.1 ns threshold for widening
  a group's inverters, and their tails set the skew once routed.
- The clip list's hold from the ingress FIFO follows how far the ingress
  group lies before the registers' median, which the script's balance
  allowed to 0.08 ns.

Trials
======

=========================================  ========  ========  ========  ========  ========  ========
Trial                                      8 lanes   8 lanes   Hold,     Setup     6 lanes   Hold,
                                           latest    skew      8 lanes   140 MHz   skew      6 lanes
=========================================  ========  ========  ========  ========  ========  ========
r46 as built                               1.947     0.594     +0.082    +0.117    0.652     n/a
A: one repeater at the top nodes' centre,  1.862     0.490     +0.016    +0.112    0.540     +0.044
read leaves' inverters above at inv_4,
lanes widened from 0.05 ns late
B: as A without the repeater               1.860     0.504     +0.041    +0.042    0.654     +0.035
C: as A with two repeaters, each for half  1.819     0.499     +0.038    +0.125    0.606     +0.033
the top nodes
D: A with the repeater's net on Metal4     1.848     0.492     +0.009    +0.117    0.566     +0.044
and Metal5
E: C with both repeaters' nets on Metal4   1.870     0.498     +0.049    +0.119    0.577     +0.030
and Metal5
F: E with the read registers' leaf         1.795     0.458     +0.024    +0.019    0.574     +0.037
inverters at inv_2
G: D with the read registers' leaf         1.830     0.463     -0.022    +0.061    0.545     +0.042
inverters at inv_2
H: F with the ingress group within 0.02    1.806     0.476     +0.062    +0.070    0.564     +0.013
ns of the registers' median (committed)
I: H with every second-level inverter at   1.804     0.476     +0.033    +0.059    0.563     +0.037
least inv_4
J: H with the core tree's second-level     1.829     0.459     +0.040    +0.075    0.596     +0.035
inverters at least inv_4
=========================================  ========  ========  ========  ========  ========  ========

Latest sink and skew in ns at the slow corner; hold and setup in ns. In
trials A to C the repeaters' nets were named outside ``flow/route.tcl``'s
pattern for the trunk, so the router took them on any layer; D to G keep
them on Metal4 and Metal5 as the trunk is.

Every change moves the placement of the tree's cells and so every routed
figure, by up to 0.07 ns on the hold and the latest sink between trials
that differ only in a net's layers. The read registers' leaf inverter
trades the latest sink against the 140 MHz read of the symbol buffers
directly: at inv_2 they come 0.075 ns earlier and the read's slack falls
by 0.10 ns.

Trial H is committed (15642d1). Its clock power on the virus is 6.335 mW
and its virus power 72.28 mW (``--only power``). It meets every figure
above but the eight-lane latest sink, which four of the update unit's
result registers hold at 1.806 ns, 6 ps beyond the aim; the eight-lane
hold is the worst at the fast corner and lies in a lane table's inputs,
and the derivative's +0.013 ns in its lane 1 table's. Trials I and J
widened the second-level inverters that hold those registers, and moved
other figures by more than they gained. A stage that widens the late
leaves on the routed layout was written and timed the tree on the flow's
own parasitics, which read the latest leaf at 1.641 ns where the
sign-off's read 1.806 ns, so it found none; it is not committed.
