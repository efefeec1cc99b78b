.. ============================================================================
.. r23_release.rst    Release run and clean sign-off of release 1.2
.. ============================================================================

==============================================
r23: release run and clean sign-off of release 1.2
==============================================

Commit 2d3602e adds the record of run r22 and is the release commit of
release 1.2. Two runs followed it.

``signoff run signoff/listowel_tre.toml --release`` ran on the layout of
run r22, in its clone brought to commit 2d3602e, whose changes after
6a25299 are documents, the record and the summary lines of the skew
check. It took 16 minutes:

::

   PASS  drc          3 of 3 items passed, 636 s
   PASS  faults       1 of 1 items passed, 144 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre: 32 passed; not applicable: rebuilt, levels

Its report gives ``"release": true`` and leaves nothing unrun.

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
2d3602e with an empty build folder, in 29 minutes on 8 cores, beside the
release run. It gave SIGNOFF PASS with 31 checks, every own check passed,
the views were read back at all three corners, and make exited 0. Its final
DEF equals that of run r22 (md5 ab7d9ede), and the runs/signoff.csv that it
wrote equals the committed one.

CI (``.ci/run`` on a clean clone, ``CI=true``, empty HOME) passed its four
steps on commit 2d3602e in 5 minutes 55 seconds.

Not checked, as in run r22: the kit's density rules, current density in the
grid, glitch power and dynamic drop.
