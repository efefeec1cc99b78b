.. ============================================================================
.. r21_utilization.rst    Sign-off of design J, over the utilization target
.. ============================================================================

==================================================
r21: sign-off of design J, over the utilization target
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
2eb4812 (design J of run r19) in 28 minutes on 8 cores. The sign-off
command passed every check:

::

   PASS  frozen       3 of 3 items passed, 150 s
   PASS  clocks       26 of 26 items passed, 377 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 138 s
   SIGNOFF PASS listowel_tre: 31 passed; not applicable: rebuilt, levels, record

The clock figures met every target of the release (skew 0.537 ns, latest
sink 1.623 ns, tree power 6.18 mW, virus power 72.63 mW), and the views
were read back at every corner. One own check failed:

::

   FAIL utilization            54.5% (cells 873920 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)

The layout held 58,507 placed cells against the 56,153 of run r20. The hold
margin of the repairs, raised from 0.15 to 0.2 ns for one data input of the
clip list, had added about 2,300 hold buffers across the block. Design K
gives the clip list the symbol buffers' clock lead instead, which gives its
inputs the hold they lacked, and takes the margin back to 0.15 ns. Its
trial measured 53.7% (run r19). The run's figures went to runs/signoff.csv
and are replaced by those of run r22.
