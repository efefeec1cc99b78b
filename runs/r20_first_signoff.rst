.. ============================================================================
.. r20_first_signoff.rst    First whole sign-off of release 1.2's layout
.. ============================================================================

==============================================
r20: first whole sign-off of release 1.2's layout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
b973b8e, with design G of run r19, in 36 minutes on 8 cores. It rebuilt
release 1.1 from its commit for the frozen check. The command failed two
checks and passed the rest:

::

   FAIL  frozen       1 of 3 items passed, 142 s
         fail pins: 61 changes: clk_core (was Metal2 1126.46 0.0 1126.66 0.72,
         is Metal2 1127.42 0.0 1127.62 0.72), jtag_tck (was Metal3 0.0 1214.96
         0.72 1215.16, is Metal3 0.0 1682.0 0.72 1682.2) ... and 56 more
         fail pin_order: 50 changes
   FAIL  clocks       22 of 26 items passed, 366 s
         fail slew/func/typ_1p20V_25C: 168.39 ps (at most 150),
         u_work.u_projection.coefficients_a[0][12]$_DFFE_PP0P_/CLK; 751 of
         6110 pins over

1. Pins
=======

Release 1.0 placed the egress, clock, reset and test pins by region and let
the pin placer order them from the placed cells, so a new placement moved
61 of them. The chip keeps release 1.1's abstract, so the pins are now
placed one by one where release 1.1 has them. ``scripts/pin_places.py``
writes ``flow/pin_places.tcl`` from release 1.1's DEF (``make pin-places``),
and ``flow/pins.tcl`` stops the flow if a signal pin is left to the placer.
The file is committed, with its generator named in its header.

2. Clock slew
=============

The sign-off holds the registers' clock pins to 150 ps at the typical
corner. Design G kept every leaf of eight flops on ``sg13g2_inv_1`` and
measured up to 168 ps there, on 94 leaves. The timer's estimate before
routing read those leaves at 0.235 ns or more at the slow corner, and read
every leaf 1.4 to 2.2 times its routed slew at the typical corner, so the
tree script now moves a leaf whose estimate passes 0.23 ns up one size.

3. Other checks
===============

Every other check passed, among them drc, lvs, ir, gatesim with the twelve
BIST fault runs, rtl, equiv, mutants, crossings, slack and power. The run's
figures were written to runs/signoff.csv, and are replaced by those of the
release run.
