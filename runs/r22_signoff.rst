.. ============================================================================
.. r22_signoff.rst    make signoff of release 1.2, with the record
.. ============================================================================

==============================================
r22: make signoff of release 1.2, with the record
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
6a25299 (design K of run r19) with an empty build folder, in 27 minutes on
8 cores. It built the layout and release 1.1's layout from its commit, ran
the sign-off command, the project's own checks, the hand-off views and
their read-back, and exited 0. The command passed all 31 checks that apply
to a run that writes the record, among them:

::

   PASS  frozen       3 of 3 items passed, 144 s
   PASS  clocks       26 of 26 items passed, 400 s
   PASS  power        4 of 4 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 585 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       1 of 1 items passed, 145 s
   SIGNOFF PASS listowel_tre: 31 passed; not applicable: rebuilt, levels, record

Every own check passed:

::

   PASS skew slow_1p08V_125C  0.551 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS latency slow_1p08V_125C latest sink 1.623 ns, earliest 1.072 ns, limit 1.8 ns at the slow corner
   PASS tree power 6.12 mW: leaf drivers 3.89, above them 2.17, clock gates 0.07; limit 6.5 mW
   PASS skew typ_1p20V_25C    0.370 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS skew fast_1p32V_m40C  0.289 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS utilization            53.7% (cells 851335 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   PASS reference_macros       12 macros against 12 in 6_final.def; moved: none
   VDD: worst static drop 8.46 mV (0.71% of 1.20 V, typ_1p20V_25C) at 501.5, 555.8 um, 5 feeds
   VSS: worst static drop 7.07 mV (0.59% of 1.20 V, typ_1p20V_25C) at 953.3, 1368.4 um, 5 feeds
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles (build/own/four_state/netlist.log)
   own checks: 0 failed

The run's figures went to runs/signoff.csv under the name
``listowel_tre``, in place of release 1.0's.

1. Figures against release 1.1
==============================

The table compares the figures with those of run r17, which signed off
release 1.1. Slack is in ns, setup and hold.

=============================== ===================== =====================
Figure                          r17 (release 1.1)     r22 (release 1.2)
=============================== ===================== =====================
func, slow                      +0.730 / +0.188       +0.884 / +0.254
func, typical                   +2.161 / +0.108       +2.706 / +0.118
func, fast                      +2.719 / +0.039       +3.090 / +0.041
shift, slow                     +0.819 / +0.164       +1.124 / +0.254
shift, typical                  +1.956 / +0.106       +2.062 / +0.118
shift, fast                     +2.553 / +0.039       +2.600 / +0.041
capture, slow                   +0.730 / +0.164       +0.884 / +0.254
capture, typical                +2.199 / +0.106       +2.314 / +0.118
capture, fast                   +2.838 / +0.039       +2.898 / +0.041
mbist, as func                  as func               as func
Own skew, slow / typ / fast     0.427 / 0.266 / 0.168 0.551 / 0.370 / 0.289
Latest clk_core sink, slow      2.73                  1.623
Tree cells on clk_core          2,151                 1,003
Tree power on the virus         11.31 mW              6.12 mW
Power on the virus              77.14 mW              72.28 mW
Static drop VDD / VSS           0.694% / 0.645%       0.705% / 0.589%
Placed cells                    55,893                56,051
Cell area                       857,179 um2           851,335 um2
Wire                            2,809,121 um          2,838,417 um
DRC, LVS, router markers        0, clean, 0           0, clean, 0
Coverage, lines / branches      98.6% / 96.4%         98.6% / 96.4%
Mutants, all / control          29 of 30, 18 of 20    29 of 30, 18 of 20
Bench cycles                    6,373 / 6,384 / 2,219 6,373 / 6,384 / 2,219
=============================== ===================== =====================

The skew rose, because the symbol buffers and the clip list are now
clocked two stages ahead of their registers where release 1.1 had about
one, and it stays within 0.6 ns. The worst setup path at the slow corner
is a symbol buffer's read data, +0.884 ns. Hold at the fast corner is
+0.041 ns, on a data input of lane 6's twiddle table. The worst clock-pin
slew at the typical corner is 143.3 ps against 150 ps. In func, setup at
the typical and fast corners, which release 1.1 had lost on the release of
``jtag_trst_n`` into the falling-edge flops, recovered part of the loss:
+2.706 and +3.090 ns, against +2.161 and +2.719 ns in release 1.1 and
+2.840 and +3.471 ns in release 1.0.

2. Equivalence
==============

``equiv`` proved the routed netlist equal to the synthesis at every point,
the TAP's scan-enable flop included. ``rtl`` left 413 of its 20,295 compare
points to 20,000 random cycles, as in release 1.1. The equivalence check of
the placed netlist against the RTL, and of the synthesis against release
1.1's patched RTL, passed in CI on the same sources.

Not checked: the kit's density rules, current density in the grid, glitch
power and dynamic drop.
