.. ============================================================================
.. r14_clean_signoff.rst    make signoff from a clean checkout, with --record
.. ============================================================================

=========================================================
r14: make signoff from a clean checkout, with the record
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
3291b63 with an empty build folder, in 23 minutes on 8 cores. It
synthesized the RTL, built the layout to GDS, ran the whole sign-off
command with the locked limits (the die-area goal of 3,834,000 um2
included), the project's own checks, the hand-off views and their
read-back. Every step passed and ``make`` ended with 0. The command's
verdict:

::

   PASS  bench        16 of 16 items passed, 199 s
   PASS  slack        84 of 84 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 846 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS listowel_tre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. Its
figures went into runs/signoff.csv (commit 86a7126), against which later
runs are held. The own checks and the read-back gave:

::

   PASS skew slow_1p08V_125C  0.427 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS skew typ_1p20V_25C    0.266 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS skew fast_1p32V_m40C  0.169 ns over 6056 sinks (24 macro clock pins), limit 0.6 ns
   PASS utilization            53.9% (cells 856941 um2, macros 685557 um2, core 2863334 um2; target 52 +- 2)
   check_feeds: all checks passed
   VDD: worst static drop 8.32 mV (0.69% of 1.20 V, typ_1p20V_25C) at 819.8, 1198.3 um, 5 feeds
   VSS: worst static drop 7.74 mV (0.65% of 1.20 V, typ_1p20V_25C) at 1165.4, 1534.7 um, 5 feeds
   SCAN SHIFT PASS 8 chains, chain 7 with late edges
   netlist: FOUR STATE PASS after 1098 cycles (build/own/four_state/netlist.log)
   PASS views readback slow_1p08V_125C: abstract, 100 ports and every required arc
   PASS views readback fast_1p32V_m40C: abstract, 100 ports and every required arc

1. Runs before this one
=======================

Three earlier clean runs of this series did not pass as a whole, and each
led to a commit.

============  =====================================================  ==========================
Commit        What failed                                            Fix
============  =====================================================  ==========================
e35764f       SIGNOFF PASS, but two own checks failed: the middle    210df43, 2745aae
              VSS source was off its feed, and ``scan_out[2]``,
              ``[3]`` and ``[5]`` were unknown after reset in the
              four-state simulation of the netlist
2745aae       electrical, port_buffers: the new scan-output gates    6ebf801
              met the ports with no buffer (run stopped)
6ebf801       SIGNOFF PASS, but setup was +0.484 ns at the slow      4a32f02, 3291b63
              corner, under the +0.5 ns asked of this layout, and
              the read-back found no arc at the gated scan outputs
============  =====================================================  ==========================

In the run of e35764f the four-state failure came from three chains that
now ended on lane registers that follow SRAM data behind a gated clock. An
AND with ``test_mode`` now holds every scan output low outside scan test, as
the RTL's tie did, with a buffer beside each pin. In the run of 6ebf801 the
worst path was a symbol buffer's read, whose macro clock came 0.43 ns after
the flops that register its read data. The SRAM clock drivers now sit two
levels above the earliest of those flops' leaves.

2. Figures
==========

The main figures of the run are listed below. Slack is at the worst mode of
each corner.

=========================================  =================================
Figure                                     r14
=========================================  =================================
Setup, slow: func, capture, mbist / shift  +0.730 / +0.818 ns
Setup, typical / fast (worst mode)         +1.956 / +2.553 ns (shift)
Hold, fast / typical / slow                +0.039 / +0.107 / +0.166 ns
Clock skew, own, every clk_core sink       0.427 ns slow, 0.169 ns fast
Virus power, typical corner                77.1 mW
Static drop VDD / VSS at the virus power   0.694% / 0.645%
Same at 1.25 times the power               0.867% / 0.806%
Placed cells, cell area                    55,886, 856,941 um2
Utilization of the L-shaped core (own)     53.9%
Wire length                                2,808,444 um
DRC, LVS, antennas                         clean
Mutants, all / control logic               29 of 30 / 18 of 20
Bench: symbol, latency, iteration cycles   6,373, 6,384, 2,219
=========================================  =================================

The hold margin at the fast corner, on an SRAM input of lane 1, is the
thinnest figure of the run. The own skew rose from 0.154 ns in r07 to
0.427 ns, because each SRAM is now clocked about a stage ahead of its
read-data flops. Not checked by this run: the kit's density rules, current
density in the grid, glitch power and dynamic drop.
