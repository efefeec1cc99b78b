.. ============================================================================
.. r25_speed_grade_layout.rst    Layouts of release 1.3 for both grades
.. ============================================================================

=====================================================
r25: layouts of release 1.3 for both speed grades
=====================================================

The designs below were built on working trees between commits c10f36f and
5d43beb, each from a fresh flow at 7.14 ns, and judged by ``signoff run
--only slack,clocks`` of the 140 MHz configuration and the project's skew
script on its parasitics. Designs A and E also had the whole sign-off at
both grades, and E the project's own checks and the hand-off views. Design
A was reviewed against the plan (design review, R23 to R26).

1. Designs
==========

A. Synthesis and layout at 7.14 ns with a setup margin of 0.15 ns, the
   read registers moved beside their pins after global placement, their
   leaves behind one more buffer, and the TAP on clk_core in the flow. The
   lane and update classes closed (+0.183 and +0.527 ns) and the symbol
   read reached +0.061 ns. The detailed placer's improvement then moved the
   read registers up to 225 um from their pins again (median 98 to 184 um).
   The whole sign-off failed the clocks check at both grades (154.6 ps on
   a read register's clock pin at the typical corner, 19 pins over) and the
   power check of the 140 MHz grade, whose virus ran at 8.33 ns. The review
   found skew 0.616 ns and hold into the clip list at +0.018 ns.
B. A fence of rows for the read registers alone. Global placement stopped
   with GPL-0303, since the macro placer's soft blockages cover those rows.
C. The read registers on legal sites within 30 um of their pins, held as
   FIRM from global placement to the end: 44 to 71 um from their pins,
   setup +0.154 ns, hold +0.055 ns, but skew 0.678 ns and a lane's leaf at
   161.6 ps.
D. Gated groups balanced by the timer's estimate with delay buffers in
   front of early gates (C plus the balance): skew 0.524 ns, latest sink
   1.791 ns, a lane's leaf at 154.9 ps. Late groups' second-level
   inverters one size up and the leaf slew step from 0.21 ns: skew
   0.555 ns, leaf at 150.9 ps, on a leaf that had taken in a far cluster
   and drove 216 fF.
E. As D, with a small cluster joining another only within the level's
   span. This is the design of commit 5d43beb.

The table gives each routed design's figures at 140 MHz: setup and hold
from the sign-off, skew and latest sink from the skew script at the slow
corner, and the worst clock-pin slew at the typical corner.

======  ==========  =========  =========  ============  =============  ====================
Design  Setup (ns)  Hold (ns)  Skew (ns)  Latest (ns)   Slew (ps)      Verdict
======  ==========  =========  =========  ============  =============  ====================
A       +0.061      +0.072     0.616      1.769         154.6          skew, slew, power
C       +0.154      +0.055     0.678      1.797         161.6          skew, slew
D       +0.117      +0.048     0.524      1.791         154.9          slew
D'      +0.121      +0.064     0.555      1.796         150.9          slew
E       +0.133      +0.066     0.539      1.779         134.0          signed off
======  ==========  =========  =========  ============  =============  ====================

2. Design E
===========

Both configurations ran whole on design E with ``signoff run``. Each
passed 31 checks and failed only ``record``, whose figures were release
1.2's. The 140 MHz virus ran at 7.14 ns from ``design_140.json``.

::

    SIGNOFF FAIL listowel_tre (not signed off): 31 passed; failed: record
            fail setup_slack_ns: 1.0785, recorded as 0.88364 (within 0.167)
    SIGNOFF FAIL listowel_tre_140 (not signed off): 31 passed; failed: record

The figures of the two grades are listed below. The own checks (``make
signoff-own``) passed, and ``make views views-readback`` passed for both
grades.

=========================================  ======================  ===========
Figure                                     120 MHz                 140 MHz
=========================================  ======================  ===========
Setup, slow corner, func, capture, mbist   +1.323 ns               +0.133 ns
Setup, slow corner, shift                  +1.078 ns               +1.078 ns
Hold, fast corner, every mode              +0.066 ns               +0.066 ns
Virus power                                71.88 mW                83.84 mW
Sign-off clock power                       6.15 mW                 7.17 mW
Tree power (own script)                    6.14 mW                 7.16 mW
Static drop, VDD and VSS                   0.69, 0.58%             0.81, 0.68%
The same at 1.25 times the virus power     0.87, 0.73%             1.01, 0.85%
Skew, slow, typical and fast corner        0.539, 0.355, 0.256 ns  the same
Latest and earliest sink, slow corner      1.779, 1.240 ns         the same
Clock-pin slew, typical corner             134.0 ps                the same
Utilization on the L-shaped core           53.7%                   the same
Placed cells                               55,938                  the same
=========================================  ======================  ===========

The symbol-buffer read is the worst path at 140 MHz. In design E the tree
clocked the symbol buffers at 1.244 to 1.277 ns and their read registers,
behind the extra buffer, at 1.615 to 1.778 ns at the slow corner, so the
read registers are now the latest sinks and the clip list and symbol
buffers the earliest. The groups' medians lie between 1.43 and 1.58 ns.
The ingress datapath, which feeds the clip list, starts at 1.489 ns
against the clip list's 1.240 ns at the slow corner. The worst hold is
still into the clip list at the fast corner, from ``fifo_entry[4][22]``,
but at +0.066 ns against design A's +0.018 ns.

3. Not checked
==============

The setup margin at 140 MHz (+0.133 ns) and the skew's margin (0.061 ns)
are thin, and the latest sink keeps 0.021 ns against 1.8 ns. The balance
acts on the timer's estimate before routing, which read the registers'
median about 0.2 ns later than the sign-off's parasitics, so a new
placement can move the routed figures. The review's cases are in the
design review; the read registers' hold into their scan inputs and the
TAP's update edge at 7.14 ns were not simulated with delays.
