.. ============================================================================
.. r36_signoff_spares.rst    First sign-off of the layouts with spares
.. ============================================================================

====================================================
r36: first sign-off of the layouts with spare cells
====================================================

The four configurations of release 1.5 were run side by side on the
layouts of run r34, from the working tree of commit 1763e16: the
eight-lane block with spares at 120 and 140 MHz, the derivative with
spares, and the derivative's metal revision (``signoff run ... -j 6`` or
``-j 5``, without the record). The own checks of the metal revision ran
after them (``make signoff-own BLOCK=listowel_tre_6lane_eco``).

::

   SIGNOFF PASS listowel_tre: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane: 32 passed; not applicable: rebuilt, levels
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for listowel_tre_6lane-eco: run once with --record, and commit it
   SIGNOFF FAIL listowel_tre_6lane-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The metal revision failed only its record, which has no row before its
first run with ``--record`` (run r37). The 140 MHz run stopped after its
routing check with no verdict: four runs side by side took the machine's
47 GB of memory. ``make signoff`` runs at most three side by side, and
run r37 signs the grade off.

1. Frozen and equivalence
=========================

``frozen`` passed in all three configurations that reached it. Against
release 1.3's layout the eight-lane block added 572 cells (the spare
groups), and moved, removed or resized none; the derivative added 561
against release 1.4's. The metal revision added, moved, removed and
resized no cell against the derivative with spares, kept its base layers,
and rerouted 23 nets. ``equiv`` proved the revision's routed netlist equal
to the synthesis of the patched RTL, and ``structure`` passed on the tied
spares without an ``[[allow]]`` entry.

2. Figures against runs r26 and r32
===================================

The table below gives the figures that the spares could move. Slack is in
ns, setup at the slow corner in func, capture and mbist, hold at the fast
corner.

=========================  ===============  ===============  ===============  ===============  ===============
Figure                     r26, 8 lanes     r36, 8 lanes     r32, 6 lanes     r36, 6 lanes     r36, revision
=========================  ===============  ===============  ===============  ===============  ===============
Setup, func / shift        +1.323 / +1.078  +1.323 / +1.078  +0.774 / +1.160  +0.774 / +1.160  +0.774 / +1.160
Hold                       +0.066           +0.066           +0.082           +0.082           +0.082
Virus power                71.88 mW         71.88 mW         57.66 mW         57.67 mW         57.84 mW
Clock power                6.15 mW          6.15 mW          5.38 mW          5.38 mW          5.39 mW
Static drop, worst rail    0.69%            0.69%            0.45%            0.45%            0.45%
Placed cells               55,938           56,510           47,737           48,298           48,298
=========================  ===============  ===============  ===============  ===============  ===============

No figure of the layouts with spares moved beyond noise. The metal
revision's setup in func is 0.2 ps lower (+0.77416 against +0.77434 ns).
Its virus power is 0.3% higher: the virus runs two iterations back to back
on the revision, and its window ends at 205,780 ns against 304,607 ns on
the base's three, so the window holds fewer idle cycles between symbols.

The metal revision's own checks all passed:

::

   PASS utilization            53.19% (cells 759383 um2, macros 586580 um2, core 2530701 um2; target 52 +- 2)
   PASS spare_ties             7 spares used by the ECO; 0 inputs of the others not on a tie net of their group
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles (build/own_6lane_eco/four_state/netlist.log)
   PASS compare_masks: 8 metal and via layers changed, no base layer, 35 layers compared (127 s)
   PASS skew slow_1p08V_125C  0.501 ns over 5524 sinks (20 macro clock pins), limit 0.6 ns
   VDD: worst static drop 5.39 mV (0.45% of 1.20 V, typ_1p20V_25C) at 946.1, 1009.3 um, 5 feeds
   own checks: 0 failed

Not run here: the own checks and views of the eight-lane block and the
derivative with spares, and the 140 MHz sign-off, which run r37 gives.
