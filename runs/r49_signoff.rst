.. ============================================================================
.. r49_signoff.rst    make signoff with the clock leaf stage
.. ============================================================================

==============================================
r49: make signoff with the clock leaf stage
==============================================

``make signoff`` with no flags ran on a fresh clone of commit 9119438 with
an empty build folder, on 15 cores, from 17:38 to 20:18 (160 min), and
exited with status 2. A CI run of the same commit (56 min, 8 of 8 steps
passed) and the static analyses without decap cells below shared the
machine with its first hour.

Commit 9119438 adds a stage between routing and the spare stage of the
eight-lane block (``make clock-eco``). Run r48's eight-lane layout missed
the latest-sink aim of 1.8 ns by 6 ps, and the flow's own extraction read
its leaves 0.165 ns early, so a stage timed on it found nothing to mend.
The stage times the routed tree on the sign-off command's extraction of
the routed layout (``signoff run --only parasitics``, 3 minutes) and widens
every leaf whose latest register arrives after 1.78 ns. In a development
clone on run r48's layout it gave the figures of the commit message, and
this run built the same layout byte for byte (final DEF md5 43d58a97...).

Layouts
=======

::

   clock_eco.tcl: 3 leaves after 1.78 ns, 4 cells widened, 7 nets routed again, 11 other nets moved
   spares.tcl: 51 groups, 561 cells, 7032.6 um2, 153 tie nets routed, 88 other nets moved
   decap.tcl: 67951 decap cells placed, every supply pin connected, no wire moved
   spares.tcl: 49 groups, 539 cells, 6756.8 um2, 147 tie nets routed, 91 other nets moved
   decap.tcl: 64899 decap cells placed, every supply pin connected, no wire moved
   metal_eco.tcl: 8 spares used, 24 nets rerouted, 0 other nets moved

The stage's report on the sign-off's extraction of the routed layout:

::

   latest  clock_core_1_140  1.805 ns
   widened  clock_core_1_140  sg13g2_inv_1  sg13g2_inv_2  leaf clock_core_1_140 latest 1.805 ns
   widened  clock_core_2_4  sg13g2_inv_2  sg13g2_inv_4  leaf clock_core_1_140 latest 1.805 ns
   widened  clock_gate4_1_33  sg13g2_inv_1  sg13g2_inv_2  leaf clock_gate4_1_33 latest 1.793 ns
   widened  clock_core_1_16  sg13g2_inv_2  sg13g2_inv_4  leaf clock_core_1_16 latest 1.791 ns

The derivative has no such stage, and its layouts equal run r48's byte for
byte (md5 7a1410e9...). The spare groups of the eight-lane block are
those of run r48; 2 fewer decap cells fit (67,951, 2.2566 nF).

Sign-off
========

::

   SIGNOFF PASS listowel_tre: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_140: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane-eco: 32 passed; not applicable: rebuilt, levels

The record check passed against runs/signoff.csv as renewed after run r48.
Against run r48, the eight-lane figures moved by less than a unit of their
last printed digit, except the sign-off's clock skew (0.453 to 0.423 ns):
setup +1.2596 ns (+0.0696 ns at 140 MHz), hold +0.0619 ns, virus power
72.28 and 84.30 mW, clock power 6.34 and 7.39 mW, drop 0.645% and 0.753%
on VDD, wire length 2.8754e6 um, cell area 857,416 um2.

Own checks
==========

``own checks: 0 failed`` for each of the three layouts. The eight-lane
block's tree:

::

   PASS skew slow_1p08V_125C  0.444 ns over 6057 sinks (24 macro clock pins), limit 0.6 ns
   PASS latency slow_1p08V_125C latest sink 1.774 ns, earliest 1.330 ns, limit 1.8 ns at the slow corner
   PASS tree power 6.33 mW: leaf drivers 3.76, above them 2.51, clock gates 0.06; limit 6.5 mW

Skew at the typical and fast corners 0.312 and 0.234 ns. Utilization
53.89%, spare reach 155.7 um, current density 41.6% and 48.5% (worst wire)
with decap cells, the window currents -4.52% and -4.66% over the whole run,
the derivative's and the metal revision's figures as in run r48. The views
of ``listowel_tre``, ``listowel_tre_140`` and the metal revision were
written and read back at all three corners.

Memory and time
===============

::

   side_by_side.py: 18:55:36 end listowel_tre_140 exit 0 after 66.0 min, peak 17.2 GB
   side_by_side.py: 18:59:11 end listowel_tre exit 0 after 69.6 min, peak 17.9 GB
   side_by_side.py: 19:50:53 end listowel_tre_6lane exit 0 after 55.3 min, peak 17.9 GB
   side_by_side.py: 20:01:27 end listowel_tre_6lane_eco exit 0 after 62.3 min, peak 13.2 GB
   FAIL listowel_tre_6lane peaked at 17.89 GB, over its expected 14.30 GB by more than 15%: update runs/signoff_memory.csv
   side_by_side.py: 4 jobs in 131.9 min, largest sum of the jobs' memory 32.3 GB, lowest available 12.8 GB; report build/signoff/memory.csv

The derivative's run, on a layout identical to run r48's, peaked 25% above
run r48's figure, and ``listowel_tre`` 15% above. The command's failure
came from this guard alone. runs/signoff_memory.csv now holds the higher
peak of runs r48 and r49 for each configuration, and the budget is 80% of
the machine's memory, since two runs side by side never held more than
33.5 GB together (commit 70e6cc3).

Static analysis without decap cells
===================================

``signoff run --only power,ir -D results=...spares`` on each layout with
spares gave the drop of run r48 to within 0.01 mV: 0.655% and 0.590% at
120 MHz, 0.764% and 0.688% at 140 MHz, 0.487% and 0.404% in the
derivative, and the project's current-density check on them the worst
wire and via of run r48 (40.9% / 22.1%, 47.7% / 25.8%, 36.6% / 24.3%), the
worst Metal1 followpin at 120 MHz 32.5% against 40.3% with decap cells.
The pending row ``decap_pin_current`` stays.

Pictures and tables
===================

In this run's clone after the run: ``make picture-routed``, ``decap-map``,
``ir-map``, ``current-map``, ``spare-map``, ``decap-tiles`` and
``feed-table`` with ``RUN_NAME=r49``. The pictures in doc/images/ and the
generated tables of the integration notes come from them.
