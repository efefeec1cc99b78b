.. ============================================================================
.. r16_tap_update_edge.rst    TAP update edge, as an ECO on release 1.0
.. ============================================================================

==============================================
r16: TAP update edge, as an ECO on release 1.0
==============================================

Release 1.0 updated the instruction register and BIST_CONTROL on the rising
edge of the TAP clock that leaves Update-IR and Update-DR. IEEE 1149.1
updates them on the falling edge in those states. Release 1.1 fixes this
with a functional ECO on the routed database of release 1.0, so its RTL,
tests and scripts stay as they are and the change lives in two patches
under ``eco/``.

1. The failing check
====================

``eco/1_tap_update_check.patch`` adds to the bench's ``tap`` run a check
with ``jtag_tck`` stopped at the update edges (Listowel-TRE Specification,
section 12.1). On release 1.0's RTL with this patch alone, the tap run
failed and the other eleven runs passed:

::

   FAIL  bench        15 of 16 items passed, 65 s
   BENCH FAIL falling edge in Update-DR left the request unchanged, a packet went on for 17 beats (at 219774.6 ns)
   BENCH FAIL falling edge in Update-DR left the request unchanged, BIST_STATUS reads done 0 after the stop (at 264108.6 ns)
   BENCH FAIL falling edge in Test-Logic-Reset left the request standing, a BIST started (at 310071.8 ns)
   BENCH FAIL 3 errors

These failures are the reason for changing the RTL after the freeze. The
ECO's sign-off configuration keeps them as a fault
(``tests/faults/release_1_0_tap.patch``), which applies the test patch
alone and must fail the bench. The check was also seen to catch three
planted RTL faults in scratch copies: a request that changes on the rising
edge into Update-DR, fail flags that a new request does not clear, and a
request cleared one falling edge late in Test-Logic-Reset. It lengthened
the tap run from 10,516 to 34,175 cycles, 0.2 s of simulation.

No port sees the edge on which the instruction register changes, so the
new RTL asserts it (``instruction_updated``, ``instruction_held``). These
assertions run on the RTL only. The bench also showed that in both
releases the fail flags keep the last result after done falls, which the
interface had denied. The interface now states it.

2. RTL and constraints
======================

``eco/2_tap_update_edge.patch`` moves the update stages of the instruction
register and BIST_CONTROL to the falling edge, with Test-Logic-Reset acting
on the falling edge too. A new rising-edge flop, ``request_seen``, keeps the
request as the last rising edge saw it, so a new request still clears the
fail flags on the rising edge that leaves Update-DR. With the test patch,
coverage read 98.6% of lines and 96.4% of branches, and the mutant check
caught 29 of 30 and 18 of 20, with the three survivors of the
specification's section 12.3.

3. Scan of the falling-edge flops
=================================

A first layout moved the five update flops onto inverted clocks and left
them on their scan enable. In shift, ``scan_en`` may change up to 16 ns
after the rising edge, after the falling edge at 10 ns, and the sign-off
command read:

::

   fail setup/shift/slow_1p08V_125C: -8.066 ns (at least 0), scan_en to u_tap.bist_request$_DFFE_PN0P_/SCE; 5 of 19518 endpoints miss
   fail recovery/capture/slow_1p08V_125C: -2.03 ns (at least 0), jtag_trst_n to u_tap.bist_request$_DFFE_PN0P_/RESET_B; 5 of 6109 endpoints miss

A multicycle path on ``scan_en``, as for the TDO flop, would have let the
update flops capture on either falling edge around the capture cycle. The
scan shift check showed the effect: with ``scan_en`` at 16 ns, chain 7's
output differed from the run with early edges in 15 cycles that no
exception allows, because the rising-edge flops that read the update flops
then captured other values too.

The update flops therefore take ``scan_en`` through a stage that holds it
from each rising edge, so that they see a change on the falling edge after
the next rising edge, wherever it arrives. A latch open while the clock is
low was tried first. It passed every check, but the sign-off command
counted the 7.76 ns that the latch borrowed as setup slack 0 in shift. A
rising-edge flop, cleared by the TAP's reset, gives the same behaviour with
its margin shown (+0.819 ns in shift at the slow corner), and is the one
kept. The release of ``jtag_trst_n`` still reaches the update flops one
falling edge late, so its multicycle path now covers every falling-edge flop
of the TAP. The update flops lead chain 7, so ``scan_in[7]`` is taken on
the falling edge, and its budget counts from that edge.

4. The ECO stage
================

``make eco`` rebuilt release 1.0 from commit 86a7126 with that commit's
own Makefile. Its final DEF equalled that of run r14 byte for byte
(md5 080353007e6b...). The synthesis of the patched sources differed from
release 1.0's in gate structure far outside the TAP (4,818 of 6,135
registers had a different cone), so the changed registers are named in the
Makefile rather than found by comparing netlists. The stage then ran in
about 20 s:

::

   eco_cones.py: 13 registers, 29 gates, 5 registers on the falling edge
   eco.tcl: 37 cells added, 30 removed, 80 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

An extract of the patch (``build/eco/patch.txt``):

::

   added  eco_clock_inverter_2  sg13g2_inv_2
   clock  u_tap.instruction\[0\]$_DFFE_PN1P_  clknet_leaf_8__000544_ -> eco_falling_clock_2
   added  eco_scan_enable_flop_2  sg13g2_dfrbpq_1
   scan_enable  u_tap.instruction\[0\]$_DFFE_PN1P_  scan_en_flops_0_525 -> eco_net_2
   added  u_tap.request_seen$_DFF_PN0_  sg13g2_sdfrbpq_1
   added  eco_cell_4  sg13g2_a21oi_1
   input  u_tap.fail_capture\[0\]$_DFFE_PN0P_/D  net:_031287_
   removed  _061944_  sg13g2_o21ai_1
   fanout  u_tap.ack_sync.second_stage  9 readers, 7 behind eco_buffer_1
   scan  u_tap.instruction[3]$_DFFE_PN0P_/SCD  chain 7 position 0 scan_in_delayed_7

The 37 cells are 29 cone gates, one fanout buffer, three clock inverters,
three scan-enable flops and the ``request_seen`` flop. No cell was resized,
and no cell of release 1.0 moved.

5. Equivalence
==============

The sign-off command's ``equiv`` proved the ECO's routed netlist equal to
the synthesis of the patched sources at every point. Its ``rtl`` check left
415 of 20,297 compare points to 20,000 random cycles, as release 1.0's left
414 of 20,291: ``energy_low`` in the ingress and the lanes' ``phase`` bits.
The equivalence check proved the synthesized netlist of the patched sources
equal to their RTL in 7 s (``make eco-equivalence``, now in CI), which
covers those points with the RTL's x taken as either value and ``scan_en``
at 0. On the routed netlist, it ended undecided after 1,485 s, with five
points resting on the three scan-enable flops that the RTL lacks.

6. Not run or not covered
=========================

- The edge on which the instruction register changes is covered by RTL
  assertions alone.
- The scan patterns must load chain 7 in full after each release of
  ``jtag_trst_n``. The scan shift check exercises a late release, but its
  plan loads the chain in full after the release anyway.
- The equivalence check does not prove the routed netlist of the ECO (section 5).
