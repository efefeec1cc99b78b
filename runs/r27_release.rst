.. ============================================================================
.. r27_release.rst    Release runs and clean sign-off of release 1.3
.. ============================================================================

=====================================================
r27: release runs and clean sign-off of release 1.3
=====================================================

Commit 804f245 adds the record of run r26 and is the release commit of
release 1.3. Three runs followed it.

``signoff run signoff/listowel_tre.toml --release`` and ``signoff run
signoff/listowel_tre_140.toml --release`` ran side by side on the layout of
run r26, in its clone brought to commit 804f245, whose changes after
0d4d693 are documents, pictures and the record. Each took 19 minutes:

::

   PASS  drc          3 of 3 items passed, 704 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 142 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre: 32 passed; not applicable: rebuilt, levels

   PASS  drc          3 of 3 items passed, 690 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 146 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre_140: 32 passed; not applicable: rebuilt, levels

Each report gives ``"release": true`` and leaves nothing unrun.

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
804f245 with an empty build folder, beside the release runs, in 56 minutes
on 15 cores. It gave SIGNOFF PASS with 31 checks at each grade, every own
check passed, the views of both grades were read back at all three
corners, and make exited 0. Its final DEF equals that of run r26 (md5
ebc8bb0e), and the runs/signoff.csv that it wrote equals the committed
one.

CI (``.ci/run`` on a clean clone, ``CI=true``, empty HOME) passed its four
steps on commit 804f245 in 6 minutes 47 seconds, beside the clean run.

Not checked, as in run r26: the kit's density rules, current density in the
grid, glitch power and dynamic drop.
