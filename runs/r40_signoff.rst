.. ============================================================================
.. r40_signoff.rst    make signoff of release 1.6 from a clean checkout
.. ============================================================================

==========================================
r40: make signoff of release 1.6, clean
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
fca923e with an empty build folder, on 15 cores, from 15:39 to 17:31
(112 min), and ended with exit 0. It rebuilt releases 1.3 and 1.4 from
their commits, both layouts with spares, the patched sources of the metal
revision, their synthesis and the ECO, then signed off the four
configurations one after the other, ran the own checks of the three
layouts and wrote and read back the hand-off views.

The final DEFs are those of release 1.5, byte for byte (the eight-lane
DEF with spares has md5 b20c8097...), and runs/signoff.csv came out
unchanged. The views' libraries, abstracts, netlists and constraints equal
those of run r37, and their GDS and parasitics differ only in the dates
of their headers (KLayout's layout comparison found no difference).

Each configuration passed:

::

   SIGNOFF PASS listowel_tre: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_140: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_6lane: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_6lane-eco: 31 passed; not applicable: rebuilt, levels, record

The own checks of each block ended with ``own checks: 0 failed``. The
current-density check, new in this release, gave:

::

   PASS current density listowel_tre: worst wire 43.6% (Metal1), worst via 21.9% (TopVia1), at 1.25 times the virus power
   PASS current density listowel_tre_140: worst wire 50.9% (Metal1), worst via 25.5% (TopVia1), at 1.25 times the virus power
   PASS current density listowel_tre_6lane: worst wire 36.5% (Metal5), worst via 24.1% (TopVia1), at 1.25 times the virus power
   PASS current density listowel_tre_6lane-eco: worst wire 36.6% (Metal5), worst via 24.2% (TopVia1), at 1.25 times the virus power

Every current file passed its row count and feed sum, and no row lacked a
shape. The figures of every element equal those of run r39 on run r37's
files, and so does the feed table, which ``make feed-table`` wrote again
from this run's reports.

The sign-off figures equal those of run r37:

=============================  ===========  ===========  ===========  ===========
Figure                         120 MHz      140 MHz      6 lanes      metal rev.
=============================  ===========  ===========  ===========  ===========
Setup, func (ns)               +1.323       +0.133       +0.774       +0.774
Hold, fast (ns)                +0.066       +0.066       +0.082       +0.082
Virus power (mW)               71.88        83.84        57.67        57.84
Static drop, worst rail        0.69%        0.81%        0.45%        0.45%
Skew, slow (ns)                0.539        0.539        0.501        0.501
Utilization                    53.99%       53.99%       53.19%       53.19%
=============================  ===========  ===========  ===========  ===========

In the same clone, ``make check-current-density-planted`` then passed in
76 s: the good input passed, and the narrowed stripe, the reference DEF,
the raised ring row and the cut file each failed with their expected
lines, as in run r39.

The current maps of ``listowel_tre_140`` (``make current-map
RUN_NAME=r40``) are in ``doc/images``.

Not checked by this run: the kit's density rules (run by hand in run r39),
glitch power, dynamic drop and the current density of signal nets.
