.. ============================================================================
.. r26_signoff.rst    make signoff of release 1.3, with the record
.. ============================================================================

=====================================================
r26: make signoff of release 1.3, with the record
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
0d4d693 with an empty build folder, in 49 minutes on 15 cores. It built the layout and
release 1.2's layout from its commit, ran the sign-off command for the
120 MHz and then the 140 MHz configuration, the project's own checks and the
hand-off views of both grades with their read-back, and exited 0. The final
DEF has the same md5 as design E of run r25, and release 1.2's rebuilt DEF
the same as run r22's. Both configurations passed all 31 checks that apply
to a run that writes the record, among them:

::

   PASS  frozen       3 of 3 items passed, 181 s
   PASS  slack        84 of 84 items passed, 222 s
   PASS  clocks       26 of 26 items passed, 354 s
   PASS  power        4 of 4 items passed, 619 s
   PASS  gatesim      24 of 24 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1262 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 69 s
   SIGNOFF PASS listowel_tre: 31 passed; not applicable: rebuilt, levels, record
   PASS  frozen       3 of 3 items passed, 170 s
   PASS  slack        84 of 84 items passed, 322 s
   PASS  clocks       26 of 26 items passed, 451 s
   PASS  power        4 of 4 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  drc          3 of 3 items passed, 1323 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS listowel_tre_140: 31 passed; not applicable: rebuilt, levels, record

Every own check passed:

::

   PASS utilization            53.7% (cells 853104 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   PASS reference_macros       12 macros against 12 in 6_final.def; moved: none
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles (build/own/four_state/netlist.log)
   === check-skew listowel_tre
   PASS skew slow_1p08V_125C  0.539 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS latency slow_1p08V_125C latest sink 1.779 ns, earliest 1.240 ns, limit 1.8 ns at the slow corner
   PASS tree power 6.14 mW: leaf drivers 3.69, above them 2.39, clock gates 0.07; limit 6.5 mW
   PASS skew typ_1p20V_25C    0.355 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS skew fast_1p32V_m40C  0.256 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   === ir-map listowel_tre
   VDD: worst static drop 8.34 mV (0.69% of 1.20 V, typ_1p20V_25C) at 492.5, 1009.3 um, 5 feeds
   VDD: at 1.25 times the virus power (89.8 mW), 0.87%
   VSS: worst static drop 6.98 mV (0.58% of 1.20 V, typ_1p20V_25C) at 833.8, 975.2 um, 5 feeds
   VSS: at 1.25 times the virus power (89.8 mW), 0.73%
   === check-skew listowel_tre_140
   PASS skew slow_1p08V_125C  0.539 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS tree power 7.16 mW: leaf drivers 4.30, above them 2.78, clock gates 0.08; limit none at this grade
   === ir-map listowel_tre_140
   VDD: worst static drop 9.73 mV (0.81% of 1.20 V, typ_1p20V_25C) at 492.5, 1009.3 um, 5 feeds
   VDD: at 1.25 times the virus power (104.8 mW), 1.01%
   VSS: worst static drop 8.14 mV (0.68% of 1.20 V, typ_1p20V_25C) at 833.8, 975.2 um, 5 feeds
   VSS: at 1.25 times the virus power (104.8 mW), 0.85%
   own checks: 0 failed

The runs' figures went to runs/signoff.csv under the names
``listowel_tre``, in place of release 1.2's, and ``listowel_tre_140``.

1. Figures
==========

The table gives the figures of both grades against release 1.2 (run r22).
Slack is in ns, setup and hold, at the slow corner for setup and the fast
corner for hold unless named.

=================================  ======================  ======================  ======================
Figure                             r22 (release 1.2)       r26, 120 MHz            r26, 140 MHz
=================================  ======================  ======================  ======================
func, capture, mbist, slow         +0.884 / +0.254         +1.323 / +0.328         +0.133 / +0.328
func, typical                      +2.706 / +0.118         +2.991 / +0.182         +1.815 / +0.182
func, fast                         +3.090 / +0.041         +3.263 / +0.066         +2.314 / +0.066
shift, slow                        +1.124 / +0.254         +1.078 / +0.328         +1.078 / +0.328
Own skew, slow / typ / fast        0.551 / 0.370 / 0.289   0.539 / 0.355 / 0.256   the same
Latest clk_core sink, slow         1.623 ns                1.779 ns                the same
Tree power on the virus            6.12 mW                 6.14 mW                 7.16 mW
Power on the virus                 72.28 mW                71.88 mW                83.84 mW
Static drop VDD / VSS              0.705% / 0.589%         0.695% / 0.582%         0.811% / 0.678%
Placed cells                       56,051                  55,938                  the same
Synthesized cells                  47,812                  48,046                  the same
Cell area                          851,335 um2             853,104 um2             the same
Wire                               2,838,417 um            2,853,322 um            the same
Utilization                        53.7%                   53.7%                   the same
DRC, LVS, router markers           0, clean, 0             0, clean, 0             the same
Coverage, lines / branches         98.6% / 96.4%           98.6% / 96.4%           the same
Mutants, all / control             29 of 30, 18 of 20      29 of 30, 18 of 20      the same
Bench cycles                       6,373 / 6,384 / 2,219   6,373 / 6,384 / 2,219   the same
=================================  ======================  ======================  ======================

The 140 MHz bench and virus ran at 7.14 ns, so the cycle figures are the
same and the power is the virus's at 140 MHz.

2. Not checked
==============

The sign-off command judged each grade once, on the layout that both
share. The own checks of the layout (utilization, feeds, TopMetal2 spacing,
scan shift and four-state) ran once for both grades, and skew, drop maps
and views once for each. Density, current density, glitch power and
dynamic drop were not checked, as in earlier releases.
