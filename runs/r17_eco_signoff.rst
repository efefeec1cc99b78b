.. ============================================================================
.. r17_eco_signoff.rst    make signoff of the ECO, with the record
.. ============================================================================

================================================
r17: make signoff of the ECO, with the record
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
c984295 with an empty build folder, in 26 minutes on 8 cores. It rebuilt
release 1.0 from its commit, ran the ECO of run r16 on it, and ran the
sign-off command on the ECO layout with ``signoff/listowel_tre_eco.toml``,
then the project's own checks, the hand-off views and their read-back. The
command's verdict:

::

   PASS  equiv        6 of 6 items passed, 133 s
   PASS  frozen       7 of 7 items passed, 173 s
   PASS  bench        16 of 16 items passed, 221 s
   PASS  slack        84 of 84 items passed, 222 s
   PASS  gatesim      24 of 24 items passed, 567 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  rtl          7 of 7 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 834 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS listowel_tre-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record, and
the fault of run r16 was added in a later commit. The figures went into
runs/signoff.csv under the name ``listowel_tre-eco``. Every own check
passed:

::

   PASS skew slow_1p08V_125C  0.427 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS skew fast_1p32V_m40C  0.168 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS utilization            53.9% (cells 857179 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   check_feeds: all checks passed
   VDD: worst static drop 8.33 mV (0.69% of 1.20 V, typ_1p20V_25C) at 819.8, 1198.3 um, 5 feeds
   VSS: worst static drop 7.74 mV (0.65% of 1.20 V, typ_1p20V_25C) at 1165.4, 1534.7 um, 5 feeds
   chain 7: 77 flops (last on the falling edge), pattern of 986 bits out after exactly 76 shifts
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles (build/own/four_state/netlist.log)
   own checks: 0 failed

The read-back of the views failed at all three corners, because it wanted
the arcs of ``scan_in[7]`` from the rising edge of tck, where the ECO takes
it on the falling edge (``FAIL timing view slow_1p08V_125C: scan_in[7] has
no setup arc from jtag_tck (rise)``). Commit 65e99f6 mended the read-back,
which then passed on the same views.

1. Figures against release 1.0
==============================

The table compares the figures with those of run r14, which signed off
release 1.0. Slack is in ns, setup and hold.

=============================== ===================== =====================
Figure                          r14 (release 1.0)     r17 (ECO)
=============================== ===================== =====================
func, slow                      +0.730 / +0.188       +0.730 / +0.188
func, typical                   +2.840 / +0.108       +2.161 / +0.108
func, fast                      +3.471 / +0.039       +2.719 / +0.039
shift, slow                     +0.818 / +0.166       +0.819 / +0.164
shift, typical                  +1.956 / +0.107       +1.956 / +0.106
shift, fast                     +2.553 / +0.039       +2.553 / +0.039
capture, slow                   +0.730 / +0.166       +0.730 / +0.164
capture, typical                +2.183 / +0.107       +2.199 / +0.106
capture, fast                   +2.830 / +0.039       +2.838 / +0.039
mbist, slow                     +0.730 / +0.188       +0.730 / +0.188
mbist, typical, fast            +2.840, +3.471 setup  +2.161, +2.719 setup
Own skew, slow / typ / fast     0.427 / 0.266 / 0.169 0.427 / 0.266 / 0.168
Static drop VDD / VSS           0.694% / 0.645%       0.694% / 0.645%
Power on the virus              77.13 mW              77.14 mW
Placed cells                    55,886                55,893
Cell area                       856,941 um2           857,179 um2
Wire                            2,808,444 um          2,809,121 um
DRC, LVS, router markers        0, clean, 0           0, clean, 0
Coverage, lines / branches      98.4% / 96.2%         98.6% / 96.4%
Mutants, all / control          29 of 30, 18 of 20    29 of 30, 18 of 20
Bench cycles                    6,373 / 6,384 / 2,219 6,373 / 6,384 / 2,219
=============================== ===================== =====================

Two figures moved beyond noise. Setup in func and mbist fell by 0.68 ns
at the typical corner and 0.75 ns at the fast one, because the worst path
at those corners is now the release of ``jtag_trst_n`` into the update flops
on the falling edge of tck: its 16 ns budget leaves half of the 40 ns
period less 16 ns. At the slow corner the worst path is the core's, so the
figure there is unchanged. Coverage rose with the new check. The frozen
check counted 37 cells added, 30 removed, none resized or moved, and 113
nets rerouted. The ECO stage destroyed and routed again the wires of 80
nets. The other 33 are nets whose wires changed without the stage
touching them, and they were not traced one by one.

2. Equivalence
==============

``equiv`` proved the routed netlist equal to the synthesis of the patched
sources at every point. ``rtl`` left 415 of 20,297 compare points to 20,000
random cycles (``u_ingress.energy_low[16]``, ``u_work.g_lane[0].u_lane.phase[4]``
and 413 more). ``make eco-equivalence`` proves the synthesized netlist of the
patched sources equal to their RTL (run r16), so those points are covered
by the two proofs together, with ``scan_en`` at 0 and the RTL's x taken as
either value. The equivalence check did not decide the routed netlist on
its own.

Not checked: the kit's density rules, current density in the grid, glitch
power and dynamic drop, as for release 1.0.
