.. ============================================================================
.. r50_signoff.rst    make signoff of release 1.7.1, clean
.. ============================================================================

==============================================
r50: make signoff of release 1.7.1
==============================================

``make signoff`` with no flags ran on a fresh clone of commit 70e6cc3 with
an empty build folder, on 15 cores, from 20:32 to 23:24 (171 min),
and exited with status 0. It rebuilt release 1.3, both blocks from
synthesis with the clock leaf stage, spares and decap cells, the metal
revision and its reference synthesis, then signed off the four
configurations two at a time against the memory table of commit 70e6cc3,
ran the own checks of the three layouts and wrote and read back the
hand-off views. Nothing else ran on the machine beside it.

The layouts equal run r49's byte for byte (final DEF md5 43d58a97...
eight lanes, 7a1410e9... six lanes), and the stages reported the same
lines:

::

   clock_eco.tcl: 3 leaves after 1.78 ns, 4 cells widened, 7 nets routed again, 11 other nets moved
   decap.tcl: 67951 decap cells placed, every supply pin connected, no wire moved
   decap.tcl: 64899 decap cells placed, every supply pin connected, no wire moved

Sign-off
========

::

   SIGNOFF PASS listowel_tre: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_140: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane-eco: 32 passed; not applicable: rebuilt, levels

The record check passed in each, against runs/signoff.csv as renewed after
run r48. Every figure of each configuration's report equals run r49's
(setup +1.2596 ns, +0.0696 ns at 140 MHz, +1.161 ns in the derivative and
the metal revision; hold +0.0619 ns and +0.013 ns; virus power 72.28,
84.30, 57.92 and 58.09 mW), so run r49's figures in the README, the
specification and the integration notes stand for this run too.

Own checks and views
====================

``own checks: 0 failed`` for each of the three layouts. The eight-lane
block's latest sink 1.774 ns against the aim of 1.8 ns and its skew 0.444 ns
at the slow corner, as in run r49. The views of ``listowel_tre``,
``listowel_tre_140`` and the metal revision were written and read back at
all three corners, each GDS with its one top cell.

Memory and time
===============

::

   side_by_side.py: budget 37.8 GB of 47.2 GB
   side_by_side.py: 21:52:00 end listowel_tre exit 0 after 68.2 min, peak 17.1 GB
   side_by_side.py: 21:54:18 end listowel_tre_140 exit 0 after 70.5 min, peak 14.7 GB
   side_by_side.py: 22:54:57 end listowel_tre_6lane exit 0 after 63.0 min, peak 15.9 GB
   side_by_side.py: 23:05:48 end listowel_tre_6lane_eco exit 0 after 71.5 min, peak 12.3 GB
   side_by_side.py: 4 jobs in 142.0 min, largest sum of the jobs' memory 29.4 GB, lowest available 17.9 GB; report build/signoff/memory.csv

Every run stayed under its figure in runs/signoff_memory.csv. The peaks
moved again against runs r48 and r49 on the same layouts: 17.1 against
15.6 and 17.9 GB (``listowel_tre``), 14.7 against 19.3 and 17.2 GB
(``listowel_tre_140``). The table keeps the higher of runs r48 and r49.
