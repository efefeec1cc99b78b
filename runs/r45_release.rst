.. ============================================================================
.. r45_release.rst    Release runs of release 1.7
.. ============================================================================

==================================
r45: release runs of release 1.7
==================================

In run r44's clone of commit c44c85c, ``signoff run signoff/GRADE.toml
--release`` ran for each configuration, each started as soon as its
recorded run of ``make signoff`` had passed, at most two beside the
recorded run. Each gave SIGNOFF PASS with 32 checks, the record check 21
of 21 against runs/signoff.csv as run r44 wrote it, ``"release": true``
and nothing left unrun. They ended at 22:23, 22:56, 23:22 and 23:54:

::

   SIGNOFF PASS listowel_tre: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_140: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane-eco: 32 passed; not applicable: rebuilt, levels

The pending list held its one row of the project's own,
``decap_pin_current``, which covers no check of the command, so it did not
stop a release. Its figures were brought up to run r44's after these runs,
with its key and reason unchanged.

Not checked by these runs: the dynamic drop, the supply current of scan
shift and memory BIST, the kit's density rules in the sign-off (run by
hand in run r44), glitch power and the current density of signal nets.
