.. ============================================================================
.. r46_signoff_repair.rst    First sign-off of the BIST handshake repair
.. ============================================================================

===================================================
r46: first sign-off of the BIST handshake repair
===================================================

The BIST handshake repair (commits 5f107d0 and 844bbf1) changes the RTL of
both blocks, so both were laid out again from synthesis by the committed
scripts, with their spares, decap cells and the metal revision. This run
signed off the layouts of commit 844bbf1 in two clones that shared one
build folder, two configurations at a time, each with ``--record``.

Bench
=====

The two new runs were made in the simulator on release 1.7's RTL (commit
39073dc) and on the repaired RTL, at both lane counts and in the metal
revision, before the layout. On release 1.7's RTL ``bist_rerequest``
failed with done after 4,914, 3,436 and 2,093 cycles of the new request
(withdrawn by BIST_CONTROL, ``jtag_trst_n`` and Test-Logic-Reset), the
ingress taking the held packet with them, and ``bist_reset`` read
BIST_STATUS 0000000000000 after ``rst_n`` with done at 1, where
0000000100000 was expected; with done back at 0 it passed, as the defect
report has it. On the repaired RTL both passed, with done 10,136 to 10,347
cycles after the first request and the second March C- taking 5,129 cycles.
A first form of the repair went from the leave phase to idle for one cycle
before the new request's run, and the held packet went in then; the
committed form stays pending.

A sweep of 30 poll offsets found that a capture of BIST_STATUS on the edge
that loaded the fail flags read done = 1 with cleared flags, in release
1.7's TAP as well. Commit 844bbf1 raises done one edge later, and the
``bist_status_race`` run (commit 7313ae6) holds it: it fails on the TAP of
commit 5f107d0 on edge 1072 (919 at 7.14 ns) and passes on the present TAP.

Sign-off
========

::

   SIGNOFF FAIL listowel_tre (not signed off): 30 passed; failed: faults
   SIGNOFF FAIL listowel_tre_140 (not signed off): 30 passed; failed: faults

The planted fault of release 1.0's TAP no longer applied to the repaired
TAP (two of its four hunks failed), so the faults check could not plant
it. Commit feea16d writes the patch again against the present TAP; the
bench fails on it. Every other check passed, the goals among them: setup
+1.307 ns in func and +1.086 ns in shift at 120 MHz, +0.117 ns at 140 MHz,
hold +0.082 ns, virus power 72.32 mW (84.34 mW at 140 MHz), clock power
6.32 mW. The runs of the derivative and the metal revision were stopped
before they started, for the memory of the next run; the derivative's
layout and the metal revision were checked with ``--only
equiv,frozen,slack,electrical,clocks,structure`` instead. The metal
revision failed electrical on one pin: the ECO's mux took IDCODE bit 27's
capture term, which already drove eight pins, the kit's limit, to ten.
Commit feea16d gives the mux a spare copy of the term's NOR2.

The own checks of the eight-lane layout failed on the clock tree: the
latest sink at the slow corner came at 1.947 ns against the 1.8 ns aim of
specification section 6.1, and the skew was 0.594 ns of its 0.6 ns. The
derivative's skew, from the partial run's parasitics, was 0.652 ns,
over its limit. Run r47 mends the tree.

Memory
======

Each run's whole process tree was sampled every 2 s, but the sampler
started 52 minutes into the runs: from then on 10.41 GB at the most for
``listowel_tre`` and 10.20 GB for ``listowel_tre_140``, side by side. The
first table of expected peaks, 12 GB a run (commit feea16d), came from
these figures and was too low; run r48 sampled whole runs. The static
analysis of the same layouts without decap cells (``--only power,ir`` on
the layouts with spares) took 2.7 GB and 14 to 15 minutes a
configuration.

Decap cells and the static analysis
===================================

Run again with sign-off 1.6d, the static analysis still reads the drop of
a layout with decap cells lower than that of the same grid without them,
although the power is higher by the cells' leakage: 0.647% against 0.657%
at 120 MHz and 0.754% against 0.766% at 140 MHz. The pending row
``decap_pin_current`` stays.
