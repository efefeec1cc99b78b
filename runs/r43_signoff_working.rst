.. ============================================================================
.. r43_signoff_working.rst    Sign-off of the layouts with decap cells
.. ============================================================================

=============================================
r43: sign-off of the layouts with decap cells
=============================================

The four configurations were signed off on the layouts of run r42, in the
working build of commits ff65e92 to 12dc4d2, three runs side by side,
and the own checks of the three layouts ran after them. Every run gave
SIGNOFF PASS with 32 checks, the freeze against the layouts with spares
among them, and every own check passed:

::

   SIGNOFF PASS listowel_tre: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_140: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS listowel_tre_6lane-eco: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       17 of 17 items passed, 301 s
   PASS timing figures listowel_tre: 47 figures within 2 ps of the reference, largest change 0.0 ps
   own checks: 0 failed

The freeze found no cell added, removed or moved and no net rerouted on
Metal1 to TopMetal1, since it does not count the fill class. The kit's DRC
(862 rules) and LVS passed on all three layouts. Every slack, skew and
clock arrival equals release 1.6's, and the sign-off's leakage rose from
0.0124 to 0.0625 mW in the eight-lane block, which is the decap cells'
Liberty leakage.

================================  ==========  ==========  ==========  ==========
Figure                            120 MHz     140 MHz     6 lanes     metal rev.
================================  ==========  ==========  ==========  ==========
Virus power, release 1.6 (mW)     71.880      83.841      57.666      57.839
Virus power, release 1.7 (mW)     71.930      83.891      57.714      57.887
Drop, release 1.6                 0.6945%     0.8101%     0.4477%     0.4490%
Drop, release 1.7                 0.6897%     0.8044%     0.4409%     0.4423%
Worst wire at 1.25 x, 1.6         43.6%       50.9%       36.5%       36.6%
Worst wire at 1.25 x, 1.7         53.6%       62.6%       39.2%       39.4%
Worst via array at 1.25 x, 1.7    21.5%       25.1%       23.7%       23.7%
================================  ==========  ==========  ==========  ==========

The drop fell and the Metal1 rail currents rose on the same grid. The
analysis now holds 675,801 VDD resistors in the eight-lane block against
327,680, and a followpin row between two decap cells carries the whole
rail current while the rows under the cells carry almost none: on the
derivative's VSS rail at y = 1617.84 um, 0.118 to 0.138 mA between cells
where release 1.6 had 24 uA along the rail. The analysis joins each decap
cell's supply pin shapes at one node, which shunts the rail under the
cell. The metal is the same, so the pending row ``decap_pin_current`` lists
the item as a fault of the command, and release 1.6's analysis (run r40)
stands for the drop and the current density (design review R33).

``signoff run signoff/listowel_tre_6lane.toml --release`` then passed with
that row in the pending list (32 checks), so a project row of its own does
not stop a release run. The window check gave the sign-off's power inside
the power window in all four configurations, and its planted copies of the
derivative and the metal revision failed on their gaps.

``make decap-tiles-planted`` of commit 8f83c18 later ran on this run's
files. The good input passed, and the DEF without one decap cell and with
a table macro moved off the die, the power table without a buffer macro,
the cut current file and the notes without their markers each failed with
its own line:

::

   FAIL decap total 69378 cells, 2.2474 nF against the decap stage's 69379 cells, 2.2474 nF (build/flow/results/ihp-sg13g2/listowel_tre/decap/decap.txt)
   FAIL switched total 0.4135 nF against 0.4157 nF from the power check's 71.867 mW dynamic
   FAIL VDD feed resistance: build/decap_tiles_planted/run/ir/VDD.current.csv: 673801 rows against 675801 resistors in the analysis log
   PASS decap-tiles-planted: the good inputs pass and each planted input fails with its line

The kit's density rules ran on the three GDS of run r42 (1,270, 638 and
562 s). GatPoly rose to 15.78% in the eight-lane block and 15.94% in the
derivative, above the kit's 15%, and Activ and Metal1 to about 25% and
26%, still below the kit's 35%. Run r44 repeats them on the final layouts.

Not checked by this run: the dynamic drop, the supply current of scan
shift and memory BIST, the kit's density rules in the sign-off (run by
hand), glitch power and the current density of signal nets.
