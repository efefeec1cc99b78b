.. ============================================================================
.. r41_release.rst    Release runs of the four configurations of release 1.6
.. ============================================================================

=============================================
r41: release runs of release 1.6
=============================================

In the clone of run r40, each configuration's release run started as soon
as its recorded run had passed, and ran beside the later ones: ``signoff
run signoff/NAME.toml --release --out build/signoff/release_NAME -j 4`` on
the layouts, netlists and sources that run r40 built from commit fca923e,
with the runs/signoff.csv that it wrote. Each passed, with its record check
against that table and nothing left unrun:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre: 32 passed; not applicable: rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre_140: 32 passed; not applicable: rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre_6lane: 32 passed; not applicable: rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS listowel_tre_6lane-eco: 32 passed; not applicable: rebuilt, levels

Each report.json gives ``"verdict": "PASS"``, ``"release": true`` and an
empty ``not_run`` list. The command left out the kit's extra DRC rules, as
it does for a release of over 10,000 cells, and its density rules, and
said so in its notes. The current-density check is the project's own and
is not part of the command's release run; run r40 ran it on the same
files.

Not checked by these runs: the kit's density rules (run by hand in run
r39), glitch power, dynamic drop and the current density of signal nets.
