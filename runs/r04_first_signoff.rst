.. ============================================================================
.. r04_first_signoff.rst    First whole sign-off run
.. ============================================================================

=============================
r04: first whole sign-off run
=============================

The first layout routed to GDS (commit 8a15e89) went through the whole
sign-off command, ``signoff run signoff/listowel_tre.toml`` on a copy of the
final DEF, GDS and netlists, in 26 minutes on 6 cores. It gave SIGNOFF FAIL
with 27 checks passed and three failed: crossings, ir and record. The
project's own checks (``make signoff-own``) then all passed on the same
layout.

The sign-off figures are listed below.

============================== =============================================
Figure                         Value
============================== =============================================
Setup slack, worst mode        +0.434 ns (shift, slow corner)
Setup slack, func slow         +0.501 ns
Hold slack, worst mode         +0.027 ns (shift and capture, fast corner)
Hold slack, func fast          +0.051 ns
Clock skew (registers)         0.243 ns, port skew 0.142 ns
Clock slew                     88.7 ps
Placed cells                   55,311, 843,549 um2
Virus power                    76.5 mW (macros 26.4 mW, clock 10.6 mW)
Static drop, VDD and VSS       2.98% and 3.39% (limit 1.6%)
DRC, LVS                       pass, pass
Gate-level bench               24 of 24 runs pass, mbist included
Mutants                        pass, one survivor in the draw of all
============================== =============================================

The project's own checks gave skew over every clk_core sink, the 24 macro
clock pins included, of 0.225 ns at slow, 0.142 ns at typical and 0.114 ns
at fast against 0.6 ns, utilization of 53.4% on the L-shaped core, five
feeds per rail on the bottom and left edges matching the IR sources, no
TopMetal2, all eight chains shifting out after exactly their length (chain 7
after 75 shifts, since its last flop takes the falling edge), and no unknown
control output after reset on the RTL and the final netlist.

The crossings failed only for want of entries. The configuration now lists
the core reset (with the reset bypass of the test modes first), the status
and handshake synchronisers, the fail flags held by the acknowledge, and the
static iteration count. ``--only crossings`` on the same layout then passed
13 of 13 items.

The drop is concentrated in whole Metal1 rows in the channels between the
lane tables, which drop along their length and are fed at their ends. The
worst VDD point is at (36.0, 918.5) um and the worst VSS point at
(37.0, 400.7) um, both at the left edge of such a row. The grid is the next
fix (r05). The record check needs a first row in runs/signoff.csv, which the
next whole run writes.
