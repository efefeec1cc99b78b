.. ============================================================================
.. r44_signoff.rst    make signoff of release 1.7 from a clean checkout
.. ============================================================================

==========================================
r44: make signoff of release 1.7, clean
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
c44c85c with an empty build folder, on 15 cores, from 21:12 to 23:34
(142 min). Its log ends with the views' read-back and holds no error; its
exit status was not kept, since the script that started it was replaced
during the run by one that started each release run as soon as its
recorded run had passed (run r45). It rebuilt release 1.3 from its commit,
both layouts with spares and decap cells, the patched sources of the
metal revision, their synthesis and the ECO, then signed off the four
configurations one after the other, ran the own checks of the three
layouts and wrote and read back the hand-off views.

The layouts with spares equal release 1.5's, byte for byte (DEF md5
b20c8097... and 91c27be3...). The decap stage, with the exact ties of
design review R34, placed:

::

   DECAP cells 67781 decap_8 58798 decap_4 8983 sites 447518 free 480532 capacitance_nf 2.2468
   DECAP cells 64747 decap_8 56993 decap_4 7754 sites 429967 free 458190 capacitance_nf 2.1608
   metal_eco.tcl: 7 spares used, 22 nets rerouted, 1 other nets moved

Each configuration passed, its freeze against the layout with spares
among its checks:

::

   SIGNOFF PASS listowel_tre: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_140: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_6lane: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS listowel_tre_6lane-eco: 31 passed; not applicable: rebuilt, levels, record

The own checks of each layout ended with ``own checks: 0 failed``:

::

   PASS decap count listowel_tre: 67781 decap cells, 2.2468 nF, as the decap stage placed them
   PASS decap count listowel_tre_6lane_eco: 64747 decap cells, 2.1608 nF, as the decap stage placed them
   PASS compare_masks: 8 metal and via layers changed, no base layer, 35 layers compared (126 s)
   PASS timing figures listowel_tre_140: 47 figures within 2 ps of the reference, largest change 0.0 ps
   PASS power window mean 71.930 mW against the sign-off's 71.930 mW: +0.00%, within 1%
   PASS current density listowel_tre_140: worst wire 59.3% (Metal1), worst via 25.0% (TopVia1), at 1.25 times the virus power

runs/signoff.csv changed only in the power of each configuration, by the
decap cells' leakage. The figures against release 1.6 (run r40) are below.

================================  ==========  ==========  ==========  ==========
Figure                            120 MHz     140 MHz     6 lanes     metal rev.
================================  ==========  ==========  ==========  ==========
Setup, func, slow (ns)            +1.323      +0.133      +0.774      +0.774
Hold, fast (ns)                   +0.066      +0.066      +0.082      +0.082
Slack and skew change             0.0 ps      0.0 ps      0.0 ps      0.0 ps
Virus power, r40 (mW)             71.880      83.841      57.666      57.839
Virus power, r44 (mW)             71.930      83.891      57.714      57.887
Drop, worst rail, r40             0.695%      0.810%      0.448%      0.449%
Drop, worst rail, r44             0.688%      0.802%      0.440%      0.441%
Worst wire at 1.25 x, r40         43.6%       50.9%       36.5%       36.6%
Worst wire at 1.25 x, r44         50.9%       59.3%       59.3%       59.5%
Worst via array at 1.25 x, r44    21.5%       25.0%       23.6%       23.6%
Decap capacitance                 2.247 nF    2.247 nF    2.161 nF    2.161 nF
Window mean, whole run            -4.52%      -4.66%      -3.23%      -4.72%
================================  ==========  ==========  ==========  ==========

The drop and the worst wire of run r44 come from the sign-off's static
analysis, which carries the rail current through the decap cells' supply
pins (design review R33). They moved again against run r43, where the
derivative's worst wire read 39.2%, because the packing of R34 arranged
the cells otherwise on the same metal. Release 1.6's analysis of that grid
(run r40) stands in, and the pending row ``decap_pin_current`` lists the
item.

After the run, in the same clone, every planted run failed with its
expected line while its good input passed: the window check with one
inside window removed (all four configurations), the spare stage run again
on a copy (67,781 decap cells lost), the screen beside a planted wire
(three sites refused, and taken again without the wide-metal spacing), the
timing figures with one slack moved by 3 ps, and the quasi-static fit. The
kit's density rules ran alone on the three GDS (757, 605 and 568 s). The
commands of ``make decap-tiles`` and ``make decap-map``, with the script of
commit 8f83c18, wrote the tables of integration notes section 4.6 and the
decap picture from this run's files; every check of the tile script
passed.

Not checked by this run: the dynamic drop, the supply current of scan
shift and memory BIST, the kit's density rules in the sign-off (run by
hand), glitch power and the current density of signal nets.
