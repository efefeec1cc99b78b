.. ============================================================================
.. r07_clean_signoff.rst    make signoff from a clean checkout
.. ============================================================================

=======================================
r07: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit b0c7ec3 with an empty build
folder. It synthesized the RTL, built the layout to GDS, ran the whole
sign-off command and then the project's own checks, in 24 minutes on 8
cores. The command compared the project with the locked limits, and its
verdict was:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 351 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 1363 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every main figure within 2% of the row that run r06
wrote, and the figures equal those of r06, since synthesis and the flow gave
the same layout from the same inputs. This confirms r06, whose final files
had been rebuilt once during the run. The own checks gave the same results
as in r06:

::

   PASS skew slow_1p08V_125C  0.154 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS skew fast_1p32V_m40C  0.071 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS utilization            53.4% (cells 842751 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   check_feeds: all checks passed
   VDD: worst static drop 8.79 mV (0.73% of 1.20 V) at 1165.9, 1402.4 um
   VSS: worst static drop 8.30 mV (0.69% of 1.20 V) at 1239.8, 1444.0 um
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles

The hand-off views (``make views``) came after this commit. ``make signoff``
was repeated on a fresh clone of commit 7d70c5b, which builds them, in 22
minutes: SIGNOFF PASS with 30 checks passed and the record 21 of 21, the own
checks all passed, and the views were written, with an abstract clipped to
the L, TopMetal2 left free, and a timing view for each corner. The clipping
script stops on a DEF without a die area, which was tried once.

Not checked by this run: the density rules of the DRC deck, current density
in the grid, glitch power, and the router's own markers at the ingress pins
on the notch edge (38 Metal3 markers that the sign-off routing check and the
KLayout deck do not report).
