.. ============================================================================
.. r35_metal_revision_sources.rst    Sources of the derivative's metal revision
.. ============================================================================

=================================================
r35: sources of the derivative's metal revision
=================================================

The metal revision's patches, cases and make targets were run on the
working tree of commit d2aa7a4, whose edits commit 0dd4e8e then took in.
Make applied the four patches of ``eco/`` to a copy of the sources
(``make eco-source``) and ran the targets below on that copy. The change
itself is given in the Listowel-TRE Specification, sections 14.5 and 14.6.

1. Netlists
===========

The eight-lane block synthesized from the patched RTL is the released
netlist byte for byte (``make check-eco-eight-lane``):

::

   5ec8e4f96caab03be07c3520b4a67864  build/synth/listowel_tre.v
   5ec8e4f96caab03be07c3520b4a67864  build/eco_6lane/synth_8/listowel_tre.v
   PASS the patched RTL gives the released eight-lane netlist

The patched derivative synthesized at 8.33 ns to 41,104 cells, 5,579 of
them registers (``make eco-synth``), against 41,076 cells from release
1.4's derivative RTL in run r30 and 5,579 registers in run r28. This
netlist is the reference of the ECO's equivalence.

2. Cases
========

``make check-eco-cases`` passed. The files of ``eco/cases`` are what the
patched generator writes at six lanes, and at eight lanes it writes
``tests/cases`` unchanged.

3. Clamp case
=============

The clamp case configures ports 2 and 0 for three iterations. On release
1.4's derivative RTL, which runs three, the patched testbench accepted
version 0 and failed the case on its outputs and on the latency
(``make eco-clamp-base``):

::

   design: IDCODE 0a176001, version 0, 6 lanes, 6 lane tables, 10 macros, BIST_STATUS 11 bits
   BENCH FAIL symbol 0 beat 0: output 2f75606f1, expected 200bcfc43 (at 83062.2 ns)
   clamp: iteration count 3 at 6 lanes, latency 8919 cycles
   BENCH FAIL latency 8919 cycles at an iteration count of 3, limit 7200 (at 83070.6 ns)
   BENCH FAIL symbol 0 beat 1: output 200ad0f88, expected 2ff1104b1 (at 83070.6 ns)
   ...
   BENCH FAIL 10 errors

This failure, with finding D3 of the design review, is the reason for
changing the RTL after its freeze. On the patched RTL the case passed
(``make eco-clamp``):

::

   design: IDCODE 1a176001, version 1, 6 lanes, 6 lane tables, 10 macros, BIST_STATUS 11 bits
   clamp: iteration count 3 at 6 lanes, latency 5953 cycles
   BENCH PASS

4. Wrong version
================

The benches must reject every IDCODE version but the one that the design
description gives. These runs were made by hand with the simulator, not by
a make target. The patched testbench (``+test=peaks``) on the patched RTL
failed with the define ``IDCODE_VERSION`` at 0:

::

   BENCH FAIL IDCODE 1a176001 has version 1, the design description gives 0

It failed in the same way at 2 and passed at 1. The four-state script with
version 0 failed and exited with status 1:

::

   FOUR STATE FAIL IDCODE read as 1a176001, the design description gives version 0

5. Function sign-off
====================

``make eco-function`` runs the sign-off command's lock, design, bench,
coverage and mutant checks on ``signoff/listowel_tre_6lane_eco.toml``. The
second run gave:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 285 s

Coverage measured 98.6% of lines and 96.4% of branches. The mutant check
caught 28 of 30 mutants of all the logic and 19 of 20 of the control
logic, and the three survivors are those of the base derivative in the
Listowel-TRE Specification, section 12.3 (``bist_active`` at 0 in the
ingress's BIST hold, and the missing resets of ``product_valid`` and
``stream_far``). The virus printed its figures at two iterations:

::

   virus: two iterations at 6 lanes, 5939 cycles a symbol, latency 5954 cycles

Its power window ran from 7,767 to 205,780 ns and covered both iterations
on all four ports. The workload's figures (5,648 cycles a symbol, a
latency of 5,656 cycles and a longest iteration of 2,964 cycles) equal
those of the base derivative in run r30, since the workload configures two
iterations.

The first run of ``make eco-function`` passed as well, but one more
control mutant survived. It inverted the write condition of port 2's
minimum step register, and no case ran port 2 at its minimum step. The
clamp case then configured ports 2 and 0, with a minimum step that the
second iteration uses, and the second run above caught that mutant.

The figures are listed below against the base derivative.

=================================  ===================  ===================
Figure                             Release 1.4's RTL    Patched RTL
=================================  ===================  ===================
IDCODE                             0x0A176001           0x1A176001
Synthesized cells                  41,076 (run r30)     41,104
Virus, cycles a symbol             8,905 (run r30)      5,939
Virus, latency                     8,920 cycles         5,954 cycles
                                   (run r30)
Clamp case, latency                8,919 cycles, fails  5,953 cycles, passes
Mutants, all / control             28 of 30, 19 of 20   28 of 30, 19 of 20
                                   (run r30)
Coverage, lines / branches         98.6% / 96.4%        98.6% / 96.4%
                                   (run r30)
=================================  ===================  ===================

6. Not checked
==============

``make function`` was not run for the released blocks, whose files the
patches do not change. The ECO netlist was not simulated, and its
equivalence, the four-state and scan-shift checks on it and the rest of
its sign-off belong to the sign-off of the four configurations (run r36).
