.. ============================================================================
.. r15_release.rst    Release 1.0
.. ============================================================================

=================
r15: release 1.0
=================

Release 1.0 is commit 86a7126, which adds the record of run r14 to the
scripts and RTL of commit 3291b63. Two runs judged it, side by side on the
same machine.

The first was the sign-off command with its release bars, on the layout
that ``make finish`` builds from this commit:

::

   signoff run signoff/listowel_tre.toml --release -D results=... --out ... -j 8

It passed every check, with the record of run r14:

::

   PASS  slack        84 of 84 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 577 s
   PASS  drc          3 of 3 items passed, 586 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  mutants      2 of 2 items passed, 702 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report reads ``"release": true`` and lists no check as not run. The
command notes that the kit's extra DRC rules were not run, as it leaves
them out of a release of over 10,000 cells; the whole runs r14 and below
ran them and found nothing.

The second was ``make signoff`` on a fresh clone of commit 86a7126 with an
empty build folder, in 23 minutes on 8 cores. It gave SIGNOFF PASS with 30
checks passed and the record 21 of 21, every own check passed, and the
views were written and read back at all three corners; ``make`` ended
with 0. Its layout equals that of run r14, DEF for DEF, and so do its
figures:

::

   SIGNOFF PASS listowel_tre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS skew slow_1p08V_125C  0.427 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS utilization            53.9% (cells 856941 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles (build/own/four_state/netlist.log)
   own checks: 0 failed
   PASS views readback fast_1p32V_m40C: abstract, 100 ports and every required arc

The figures of the release are those of run r14: setup +0.730 ns (func,
capture, mbist) and +0.818 ns (shift) at the slow corner, hold +0.039 ns at
the fast corner, static drop 0.694% (VDD) and 0.645% (VSS) at 77.1 mW, own
skew 0.427 ns, 55,886 placed cells.

The gate-level run of the memory BIST, with a fault planted in each of the
twelve macros, passed on the synthesized and the final netlist in both runs
(gatesim, 24 of 24). Not checked: the kit's density rules, current density
in the grid, glitch power and dynamic drop.
