.. ============================================================================
.. r06_signoff_pass.rst    Whole sign-off run after the grid fix
.. ============================================================================

=============================================
r06: whole sign-off run after the grid fix
=============================================

The layout of commit 1804052, with the Metal5 straps between the rails
(r05), was built to GDS with ``make finish`` and went through the whole
sign-off command with ``--record`` (``signoff run signoff/listowel_tre.toml
--record -j 8``). It gave SIGNOFF PASS, with 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable. The record check wrote the
first row of runs/signoff.csv. The project's own checks (``make
signoff-own``) all passed on the same layout.

Partway through the run, the flow rebuilt the same layout from the same
netlist and settings, since a comment in a constraint file had changed, and
overwrote the final files while the DRC was still to start. Synthesis and
the flow give the same result from the same inputs, the GDS came out the
same size, and every check passed, but the run is repeated from a clean
checkout with ``make signoff`` before its figures are taken as final.

The figures are listed below. Setup is at the slow corner and hold at the
fast corner, each over the four modes.

============================== ==============================================
Figure                         Value
============================== ==============================================
Setup slack, worst mode        +0.035 ns (shift, slow)
Setup slack, func              +0.609 ns (slow)
Hold slack, worst mode         +0.054 ns (fast)
Clock skew (registers)         0.215 ns, port skew 0.155 ns
Skew over every clk_core sink  0.154 ns slow, 0.071 ns fast (own script)
Placed cells                   55,258, 842,751 um2
Utilization, L-shaped core     53.4% routed (own script), 52.2% placed
Virus power                    76.6 mW
Static drop, VDD and VSS       0.73% and 0.69% (limit 1.6%)
DRC, LVS                       pass, pass (density not checked)
Gate-level bench               24 of 24 runs pass, mbist included
Mutants                        pass
============================== ==============================================

The shift mode's setup fell from +0.434 ns in r04 to +0.035 ns. The path
runs from ``scan_en``, which may arrive 16 ns into the 20 ns shift period,
through 13 levels of the enable's buffer tree to an SE pin of the
configuration registers:

::

   16.0000   18.7530 ^ input external delay
   0.2372    0.0028   21.8295 ^ u_config.port_registers[2].port_tones[61]$_DFFE_PP0P_/SCE
                                        0.0351   slack (MET)

The enable has 4 ns less the uncertainty to reach about 6,100 SE pins, and
its tree took 3.1 ns here. It is the thinnest margin of the design.
