.. ============================================================================
.. r18_release.rst    Release 1.1
.. ============================================================================

=================
r18: release 1.1
=================

Release 1.1 is commit 84297f7, which adds the record of run r17 and the
documents of the ECO to commit 65e99f6. Two runs judged it, one after the
other, in one fresh clone with an empty build folder.

The first was ``make signoff SIGNOFF_FLAGS=--record``, in 28 minutes on 8
cores. It rebuilt release 1.0 from its commit, ran the ECO on it, and gave
SIGNOFF PASS with 31 checks, the fault of run r16 among them. Every own check
passed, the views were written and read back at all three corners, and
``make`` ended with 0. Its ECO layout equals that of run r17, DEF for DEF
(md5 ee24f55a9988...), and the record it wrote equals the committed one:

::

   PASS  frozen       7 of 7 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  slack        84 of 84 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 645 s
   PASS  rtl          7 of 7 items passed, 717 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       1 of 1 items passed, 73 s
   SIGNOFF PASS listowel_tre-eco: 31 passed; not applicable: rebuilt, levels, record
   PASS skew slow_1p08V_125C  0.427 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS utilization            53.9% (cells 857179 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles (build/own/four_state/netlist.log)
   own checks: 0 failed
   PASS views readback slow_1p08V_125C: abstract, 100 ports and every required arc

The second was the sign-off command with its release bars, on the layout
that the first had built, in 15 minutes:

::

   signoff run signoff/listowel_tre_eco.toml --release --out build/signoff/release -j 8

It passed every check, the record of run r17 included:

::

   PASS  frozen       7 of 7 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  drc          3 of 3 items passed, 640 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       1 of 1 items passed, 80 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre-eco: 32 passed; not applicable: rebuilt, levels

Its report reads ``"release": true`` and lists no check as not run. The
command notes that the kit's extra DRC rules were not run, as it leaves
them out of a release of over 10,000 cells; the whole runs r17 and r18 ran
them and found nothing.

The figures of release 1.1 are those of run r17. The ``rtl`` check of both
runs left 415 of 20,297 compare points to random cycles, which the
project's own proof covers on the synthesized netlist (run r16). Not
checked: the kit's density rules, current density in the grid, glitch
power and dynamic drop.
